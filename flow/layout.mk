include flow/settings.mk

LAYOUT_DIR = $(RELEASE_LAYOUT_DIR)
FLOW_DIR = flow
# The layout that sign-off reads
FINAL = $(LAYOUT_DIR)/$(DESIGN_NAME)

PLATFORM_SETTINGS = PLATFORM_DIR KIT_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES \
  PLACE_SITE DESIGN_NAME SDC_FILE CORE_PERIOD CONSTRAINT_CHECK FLOW_DIR
FLOORPLAN_SETTINGS = SYNTH_NETLIST_FILES DIE_AREA CORE_AREA
FLOORPLAN_CHECK_SETTINGS = CORE_UTILIZATION ROUTED_CELL_AREA DIE_ASPECT DIE_SHAPE PIN_ORDER
KEEPOUT_SETTINGS = KEEPOUT_CORNER KEEPOUT_WIDTH KEEPOUT_HEIGHT KEEPOUT_WIDTH_UM KEEPOUT_HEIGHT_UM KEEPOUT_HALO
MACRO_SETTINGS = MACRO_ARRANGEMENT SNAPSHOT_LIFT CODE_MEMORY_X CODE_MEMORY_Y CODE_MEMORY_ORIENT MACRO_CHANNEL CHANNEL_BLOCK MACRO_PLACE_HALO SAMPLE_GAP CLUSTER_PATTERN CLUSTER_DENSITY CODE_CORNER_REACH CODE_CORNER_DENSITY
PIN_SETTINGS = IO_PLACER_H IO_PLACER_V PIN_POSITIONS PIN_EDGES
SCAN_SETTINGS = SCAN_CHAINS SCAN_CLOCK_CHAIN SCAN_BUFFER SCAN_FANOUT
PDN_SETTINGS = MACRO_PLACE_HALO PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_SRAM_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH
PLACE_SETTINGS = IO_PLACER_H IO_PLACER_V PIN_POSITIONS PIN_EDGES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN PADDING_PATTERN PADDING_SITES
REPAIR_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_HOOK DONT_USE_CELLS MACRO_PLACE_HALO \
  FANOUT_TREE_SIZE FANOUT_TREE_BUFFERS SELECT_TREE_PATTERN SELECT_TREE_BUFFERS SRAM_READ_MACROS SRAM_OUTPUT_PIN SRAM_OUTPUT_REACH SRAM_OUTPUT_BUFFER PORT_BUFFER SRAM_TIE_FANOUT SRAM_TIE_SPAN
SPARE_SETTINGS = MACRO_PLACE_HALO SPARE_CELLS SPARE_CLOCKED_KINDS SPARE_CLOCK_PORT SPARE_LOW_PINS SPARE_HIGH_PINS SPARE_TIE_FANOUT SPARE_DENSE_PATTERN \
  SPARE_REACH_DENSE SPARE_REACH SPARE_GRID SPARE_SPAN SPARE_CLEARANCE SPARE_SEARCH SPARE_COVER SPARE_AREA_SHARE
CTS_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_HOOK DONT_USE_CELLS MACRO_PLACE_HALO FAST_LIB_FILES \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SLEW CTS_BUFFERS CTS_SINK_BUFFER CTS_ROOT_BUFFER CTS_NDR TREE_TOOL_OPTIONS CLOCK_BALANCE_BUFFER CLOCK_BALANCE_STEP \
  SRAM_CLOCK SRAM_CLOCK_PIN SRAM_CLOCK_BUFFER SRAM_CLOCK_ADVANCE SRAM_CLOCK_TOLERANCE SRAM_CLOCK_TRIES SETUP_MARGIN HOLD_MARGIN \
  CLOCK_GATE_CELLS SPARE_CLOCK_PORT SPARE_CLOCK_REACH SPARE_MOVE_LATENCY
GRT_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_HOOK DONT_USE_CELLS FAST_LIB_FILES MIN_CLOCK_LAYER \
  LAYER_ADJUSTMENTS SETUP_MARGIN HOLD_MARGIN ROUTE_SLACK_LIMIT ROUTE_ITERATIONS REROUTE_ROUNDS
DRT_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_HOOK DONT_USE_CELLS FAST_LIB_FILES MIN_CLOCK_LAYER \
  FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN
ECO_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_HOOK DONT_USE_CELLS FAST_LIB_FILES MIN_CLOCK_LAYER \
  FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN
GDS_SETTINGS = GDS_FILES GDS_ALLOW_EMPTY
CLOCK_REPORT_SETTINGS = FAST_LIB_FILES TYPICAL_LIB_FILES CLOCK_GATE_DUTY CLUSTER_PATTERN CLOCK_GATE_CELLS

export $(PLATFORM_SETTINGS) $(FLOORPLAN_SETTINGS) $(FLOORPLAN_CHECK_SETTINGS) $(KEEPOUT_SETTINGS) $(MACRO_SETTINGS) \
  $(PIN_SETTINGS) $(SCAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(REPAIR_SETTINGS) $(SPARE_SETTINGS) \
  $(CTS_SETTINGS) $(GRT_SETTINGS) $(DRT_SETTINGS) $(ECO_SETTINGS) $(GDS_SETTINGS) $(CLOCK_REPORT_SETTINGS)

STAGE_COMMON = $(FLOW_DIR)/layout.mk $(FLOW_DIR)/open_stage.tcl $(FLOW_DIR)/save_stage.tcl \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(SDC_FILE) $(CONSTRAINT_CHECK)

# STAGE RULE
# A stage is redone when the content of its inputs or the values of its
# settings change. Its .inputs file holds their sums and is rewritten only
# when they differ, so a rebuilt but equal database stops the chain.
# Arguments: stage, script, input database or netlist, further inputs, settings.
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $(3) $(4) $(STAGE_COMMON) FORCE
	@mkdir -p $(LAYOUT_DIR)/logs
	@{ sha256sum $(2) $(3) $(4) $(STAGE_COMMON); \
	   echo 'PNR=$(PNR)'; \
	   echo '$(foreach name,$(PLATFORM_SETTINGS) $(5),$(name)=$($(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	INPUT_DB=$(3) OUTPUT_DB=$$@ $(PNR) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; rm -f $$@; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt
endef

$(eval $(call layout_stage,1_floorplan,$(FLOW_DIR)/floorplan.tcl,$(SYNTH_NETLIST_FILES),,$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_keepout,$(FLOW_DIR)/keepout.tcl,$(LAYOUT_DIR)/1_floorplan.odb,$(FLOW_DIR)/keepout_box.tcl,$(KEEPOUT_SETTINGS)))
$(eval $(call layout_stage,3_macros,$(FLOW_DIR)/macros.tcl,$(LAYOUT_DIR)/2_keepout.odb,,$(MACRO_SETTINGS)))
$(eval $(call layout_stage,4_pins,$(FLOW_DIR)/pins.tcl,$(LAYOUT_DIR)/3_macros.odb,$(PIN_POSITIONS) $(FLOW_DIR)/pin_edges.tcl,$(PIN_SETTINGS)))
$(eval $(call layout_stage,5_scan_swap,$(FLOW_DIR)/scan_swap.tcl,$(LAYOUT_DIR)/4_pins.odb,,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,6_pdn,$(FLOW_DIR)/pdn.tcl,$(LAYOUT_DIR)/5_scan_swap.odb,,$(PDN_SETTINGS)))
$(eval $(call layout_stage,7_place_initial,$(FLOW_DIR)/place_initial.tcl,$(LAYOUT_DIR)/6_pdn.odb,$(FLOW_DIR)/pin_edges.tcl,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,8_scan_stitch,$(FLOW_DIR)/scan_stitch.tcl,$(LAYOUT_DIR)/7_place_initial.odb,,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,9_global_place,$(FLOW_DIR)/global_place.tcl,$(LAYOUT_DIR)/8_scan_stitch.odb,,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,10_repair_place,$(FLOW_DIR)/repair_place.tcl,$(LAYOUT_DIR)/9_global_place.odb,$(FLOW_DIR)/repair_setup.tcl $(LAYOUT_HOOK),$(REPAIR_SETTINGS)))
$(eval $(call layout_stage,10_1_spares,$(FLOW_DIR)/spares.tcl,$(LAYOUT_DIR)/10_repair_place.odb,,$(SPARE_SETTINGS)))
$(eval $(call layout_stage,11_clock_tree,$(FLOW_DIR)/clock_tree.tcl,$(LAYOUT_DIR)/10_1_spares.odb,$(FLOW_DIR)/repair_setup.tcl $(FLOW_DIR)/open_scenes.tcl $(SHIFT_SDC_FILE) $(LAYOUT_HOOK),$(CTS_SETTINGS)))
$(eval $(call layout_stage,12_global_route,$(FLOW_DIR)/global_route.tcl,$(LAYOUT_DIR)/11_clock_tree.odb,$(FLOW_DIR)/repair_setup.tcl $(FLOW_DIR)/open_scenes.tcl $(SHIFT_SDC_FILE) $(LAYOUT_HOOK),$(GRT_SETTINGS)))
$(eval $(call layout_stage,13_detail_route,$(FLOW_DIR)/detail_route.tcl,$(LAYOUT_DIR)/12_global_route.odb,$(FLOW_DIR)/repair_setup.tcl $(FLOW_DIR)/open_scenes.tcl $(SHIFT_SDC_FILE) $(LAYOUT_HOOK),$(DRT_SETTINGS)))
$(eval $(call layout_stage,14_eco,$(FLOW_DIR)/eco.tcl,$(LAYOUT_DIR)/13_detail_route.odb,$(FLOW_DIR)/repair_setup.tcl $(FLOW_DIR)/open_scenes.tcl $(SHIFT_SDC_FILE) $(LAYOUT_HOOK),$(ECO_SETTINGS)))

# Detailed routing and the ECO take more threads
$(LAYOUT_DIR)/13_detail_route.inputs $(LAYOUT_DIR)/13_detail_route.odb: PNR_THREADS = $(DETAIL_ROUTE_THREADS)
$(LAYOUT_DIR)/14_eco.inputs $(LAYOUT_DIR)/14_eco.odb: PNR_THREADS = $(DETAIL_ROUTE_THREADS)

# FINAL LAYOUT
# The names that sign-off reads, copied from the last stage
$(FINAL).def: $(LAYOUT_DIR)/14_eco.odb
	cp $(LAYOUT_DIR)/14_eco.def $(FINAL).def
	cp $(LAYOUT_DIR)/14_eco.odb $(FINAL).odb
	cp $(LAYOUT_DIR)/14_eco.v $(FINAL).v

$(FINAL).gds: $(FINAL).def $(FLOW_DIR)/gds.py
	@mkdir -p $(LAYOUT_DIR)/logs
	GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd layout_def=$(FINAL).def -rd gds_out=$(FINAL).new.gds \
	  -r $(FLOW_DIR)/gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { grep "^GDS" $(LAYOUT_DIR)/logs/gds.log; rm -f $(FINAL).new.gds; exit 1; }
	@mv $(FINAL).new.gds $@
	@grep "^GDS" $(LAYOUT_DIR)/logs/gds.log

# The merge must also fail on a DEF streamed without the technology LEF's vias
gds-check-bad: $(FINAL).def
	! TECH_LEF=$(SC_LEF) GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz \
	  -rd layout_def=$(FINAL).def -rd gds_out=$(LAYOUT_DIR)/logs/bad.gds -r $(FLOW_DIR)/gds.py

# The routing gate must also stop a route that still has overflow: the same
# stage without the further routes after repair, into a folder of its own
ROUTE_GATE_BAD_DIR = $(LAYOUT_DIR)/route_gate_bad

route-gate-bad: $(LAYOUT_DIR)/11_clock_tree.odb
	@mkdir -p $(ROUTE_GATE_BAD_DIR)/reports
	if INPUT_DB=$< OUTPUT_DB=$(ROUTE_GATE_BAD_DIR)/12_global_route.odb REROUTE_ROUNDS=0 \
	  $(PNR) $(FLOW_DIR)/global_route.tcl > $(ROUTE_GATE_BAD_DIR)/global_route.log 2>&1; then \
	  echo "ROUTE GATE BAD FAIL: the gate passed a route with overflow"; exit 1; fi
	grep "^global route:" $(ROUTE_GATE_BAD_DIR)/global_route.log | grep -v "overflow of 0 tracks" \
	  || { echo "ROUTE GATE BAD FAIL: the stage failed for another reason"; tail -5 $(ROUTE_GATE_BAD_DIR)/global_route.log; exit 1; }
	@echo "ROUTE GATE BAD PASS: the gate stopped a route with overflow"

# CLOCK REPORT
# Latency and skew by clock and cluster at each corner, and the tree's cells
# and leaves, of the final layout unless CLOCK_REPORT_DB names a stage. The
# typical corner's report adds the tree's power. Another layout's reports go
# to its own folder with LAYOUT_DIR.
CLOCK_REPORT_DB ?= $(FINAL).odb
CLOCK_REPORT_CORNERS = slow fast typical

$(LAYOUT_DIR)/reports/clock_%.rpt: $(CLOCK_REPORT_DB) scripts/clock_report.tcl $(CLOCK_GATE_DUTY)
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_OUT=$@ \
	  $(PNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report_$*.log 2>&1 \
	  || { grep "CLOCK REPORT" $(LAYOUT_DIR)/logs/clock_report_$*.log; rm -f $@; exit 1; }

# Each clock gate's share of open cycles on the workload, from the power
# report of a sign-off run (make power-report POWER_RUN=...). It follows the
# RTL and the workload, not the layout.
clock-gate-duty:
	@test -f $(POWER_REPORT) || { echo "CLOCK GATE DUTY FAIL: no power report $(POWER_REPORT)"; exit 1; }
	@{ echo "# Share of cycles each clock gate is open on the workload of sign-off run $(notdir $(POWER_RUN))"; \
	  awk '/^CLOCK GATES/ { on = 1; next } on && /^  [0-9]+ gates,/ { exit } \
	    on && NF == 4 && $$3 ~ /^[0-9.]+$$/ { print $$1, $$3 }' $(POWER_REPORT); } > $(CLOCK_GATE_DUTY).new
	@gates=$$(grep -vc '^#' $(CLOCK_GATE_DUTY).new); listed=$$(sed -n 's/^  \([0-9]*\) gates,.*/\1/p' $(POWER_REPORT)); \
	  test -n "$$listed" && test "$$gates" -eq "$$listed" \
	  || { echo "CLOCK GATE DUTY FAIL: $$gates gates read, the report lists $${listed:-none}"; rm -f $(CLOCK_GATE_DUTY).new; exit 1; }; \
	  mv $(CLOCK_GATE_DUTY).new $(CLOCK_GATE_DUTY); echo "$(CLOCK_GATE_DUTY): $$gates gates"

# The report must also fail on a layout whose registers have no tree, and at
# the typical corner on a Liberty that lacks the tree's buffer or on a duty
# table that lacks a gate, whose power it then cannot give. The leaf buffer
# stays, since the constraints drive the inputs with it. The duty table must
# not be written from a power report whose gate list was cut.
CLOCK_BAD_DIR = $(LAYOUT_DIR)/clock_report_bad
CLOCK_BAD_CELL = $(firstword $(CTS_BUFFERS))

clock-report-bad: $(LAYOUT_DIR)/10_repair_place.odb $(LAYOUT_DIR)/11_clock_tree.odb
	@mkdir -p $(CLOCK_BAD_DIR)
	! CLOCK_REPORT_DB=$< CLOCK_REPORT_CORNER=slow CLOCK_REPORT_OUT=$(CLOCK_BAD_DIR)/no_tree.rpt \
	  $(PNR) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/no_tree.log 2>&1
	grep -m1 "CLOCK REPORT: .* is clocked straight from the port" $(CLOCK_BAD_DIR)/no_tree.log
	sed -E 's/cell \("?$(CLOCK_BAD_CELL)"?\)/cell ($(CLOCK_BAD_CELL)_absent)/' $(firstword $(TYPICAL_LIB_FILES)) \
	  > $(CLOCK_BAD_DIR)/without_tree_buffer.lib
	grep -q 'cell ($(CLOCK_BAD_CELL)_absent)' $(CLOCK_BAD_DIR)/without_tree_buffer.lib
	if CLOCK_REPORT_DB=$(LAYOUT_DIR)/11_clock_tree.odb CLOCK_REPORT_CORNER=typical CLOCK_REPORT_OUT=$(CLOCK_BAD_DIR)/no_power.rpt \
	  TYPICAL_LIB_FILES="$(CLOCK_BAD_DIR)/without_tree_buffer.lib $(wordlist 2,$(words $(TYPICAL_LIB_FILES)),$(TYPICAL_LIB_FILES))" \
	  $(PNR) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/no_power.log 2>&1; then \
	  echo "CLOCK REPORT BAD FAIL: the report gave the tree's power without the tree buffer's Liberty"; exit 1; fi
	grep -m1 "CLOCK REPORT: .* ($(CLOCK_BAD_CELL)) has no Liberty cell" $(CLOCK_BAD_DIR)/no_power.log \
	  || { echo "CLOCK REPORT BAD FAIL: the typical report failed for another reason"; tail -3 $(CLOCK_BAD_DIR)/no_power.log; exit 1; }
	sed '2d' $(CLOCK_GATE_DUTY) > $(CLOCK_BAD_DIR)/duty_without_gate.txt
	if CLOCK_REPORT_DB=$(LAYOUT_DIR)/11_clock_tree.odb CLOCK_REPORT_CORNER=typical CLOCK_REPORT_OUT=$(CLOCK_BAD_DIR)/no_duty.rpt \
	  CLOCK_GATE_DUTY=$(CLOCK_BAD_DIR)/duty_without_gate.txt $(PNR) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/no_duty.log 2>&1; then \
	  echo "CLOCK REPORT BAD FAIL: the report gave the tree's power without a gate's duty"; exit 1; fi
	grep -m1 "CLOCK REPORT: .* no workload duty for the clock gate $$(sed -n '2s/ .*//p' $(CLOCK_GATE_DUTY))" $(CLOCK_BAD_DIR)/no_duty.log \
	  || { echo "CLOCK REPORT BAD FAIL: the report failed for another reason without a gate's duty"; tail -3 $(CLOCK_BAD_DIR)/no_duty.log; exit 1; }
	{ echo "CLOCK GATES"; awk '!/^#/ && ++gates > 1 { print "  " $$1, 0, $$2, 0 }' $(CLOCK_GATE_DUTY); \
	  echo "  $$(grep -vc '^#' $(CLOCK_GATE_DUTY)) gates, listed"; } > $(CLOCK_BAD_DIR)/power_report_cut.txt
	if $(MAKE) --no-print-directory clock-gate-duty POWER_REPORT=$(CLOCK_BAD_DIR)/power_report_cut.txt \
	  CLOCK_GATE_DUTY=$(CLOCK_BAD_DIR)/duty_from_cut.txt > $(CLOCK_BAD_DIR)/duty_cut.log 2>&1; then \
	  echo "CLOCK GATE DUTY BAD FAIL: the table was written from a cut gate list"; exit 1; fi
	grep -m1 "CLOCK GATE DUTY FAIL: .* gates read, the report lists" $(CLOCK_BAD_DIR)/duty_cut.log \
	  || { echo "CLOCK GATE DUTY BAD FAIL: the table failed for another reason"; cat $(CLOCK_BAD_DIR)/duty_cut.log; exit 1; }
	@echo "CLOCK REPORT BAD PASS: the report failed on a layout without a tree, on a Liberty without the tree buffer and on a duty table without a gate, and the duty table on a cut gate list"

# REPORTS, CHECK AND PICTURE
$(LAYOUT_DIR)/reports/timing.rpt: $(LAYOUT_DIR)/9_global_place.odb $(FLOW_DIR)/report_timing.tcl $(STAGE_COMMON)
	@mkdir -p $(LAYOUT_DIR)/reports
	INPUT_DB=$< REPORT_DIR=$(LAYOUT_DIR)/reports $(PNR) $(FLOW_DIR)/report_timing.tcl \
	  > $(LAYOUT_DIR)/logs/report_timing.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/report_timing.log; exit 1; }

FLOORPLAN_CHECK = scripts/check_floorplan.py scripts/keepout.py

$(LAYOUT_DIR)/reports/floorplan_check.txt: $(LAYOUT_DIR)/9_global_place.odb $(FLOORPLAN_CHECK) $(PIN_ORDER) $(PIN_POSITIONS)
	@mkdir -p $(LAYOUT_DIR)/reports
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_DIR)/9_global_place.def > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

# The routed design is held to the same plan, and to the utilisation target
# with its own cells
$(LAYOUT_DIR)/reports/floorplan_check_routed.txt: $(FINAL).def $(FLOORPLAN_CHECK) $(PIN_ORDER) $(PIN_POSITIONS)
	@mkdir -p $(LAYOUT_DIR)/reports
	openroad -python -exit scripts/check_floorplan.py $(FINAL).def > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^outline\|^utilisation\|^pins at\|^pin positions:\|CHECK" $@

# The check must also fail on its own tiny faulty floorplan, on the placed
# design held to another outline (that of run r3) or with two west pins
# swapped in the order, on a copy of it with one pin moved by one track, and on
# a copy of the routed layout with buffers in the sites of fill cells. The
# 4,000 buffers add 58,061 um2, 2.2 points of release 2.0's outline.
BAD_DIE_AREA = 0 0 2014.08 1557.36
BAD_CORE_AREA = 10.08 11.34 2004.0 1546.02
BAD_MOVED_PIN = scan_en
BAD_EXTRA_CELLS = 4000
ROUTED_BAD_LAYOUT ?= $(FINAL).def

# The order and position cases need a macro whose pins are fixed; one whose
# pins are not yet fixed has the placed cases below
layout-check-bad: $(if $(PIN_ORDER),$(LAYOUT_DIR)/9_global_place.odb $(ROUTED_BAD_LAYOUT))
	@test -n "$(PIN_ORDER)" -a -n "$(PIN_POSITIONS)" || { echo "FLOORPLAN CHECK BAD FAIL: $(MACRO_NAME) has no PIN_ORDER" \
	  "or PIN_POSITIONS for the order and position cases; make layout-check-bad-placed checks its placed layout"; exit 1; }
	! openroad -python -exit scripts/check_floorplan.py --bad
	DIE_AREA="$(BAD_DIE_AREA)" CORE_AREA="$(BAD_CORE_AREA)" openroad -python -exit scripts/check_floorplan.py \
	  $(LAYOUT_DIR)/9_global_place.def > $(LAYOUT_DIR)/logs/floorplan_check_bad.log 2>&1; \
	  status=$$?; grep "^FAIL: die_area" $(LAYOUT_DIR)/logs/floorplan_check_bad.log; \
	  test $$status -ne 0 && grep -q "^FAIL: die_area" $(LAYOUT_DIR)/logs/floorplan_check_bad.log \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the check passed another outline"; exit 1; }
	awk '/^west / && ++west == 1 { held = $$0; next } { print } /^west / && west == 2 { print held }' $(PIN_ORDER) \
	  > $(LAYOUT_DIR)/logs/pin_order_bad.txt
	PIN_ORDER=$(LAYOUT_DIR)/logs/pin_order_bad.txt openroad -python -exit scripts/check_floorplan.py \
	  $(LAYOUT_DIR)/9_global_place.def > $(LAYOUT_DIR)/logs/floorplan_check_order_bad.log 2>&1; \
	  status=$$?; grep "^FAIL: the west pins are not in the order" $(LAYOUT_DIR)/logs/floorplan_check_order_bad.log; \
	  test $$status -ne 0 && grep -q "^FAIL: the west pins are not in the order" $(LAYOUT_DIR)/logs/floorplan_check_order_bad.log \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the check passed two west pins swapped"; exit 1; }
	python3 scripts/floorplan_faults.py move-pin $(BAD_MOVED_PIN) $(LAYOUT_DIR)/9_global_place.def $(LAYOUT_DIR)/logs/pin_moved_bad.def
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_DIR)/logs/pin_moved_bad.def \
	  > $(LAYOUT_DIR)/logs/floorplan_check_position_bad.log 2>&1; \
	  status=$$?; grep "^FAIL:" $(LAYOUT_DIR)/logs/floorplan_check_position_bad.log; \
	  test $$status -ne 0 && grep -q "^FAIL: pin $(BAD_MOVED_PIN) moved" $(LAYOUT_DIR)/logs/floorplan_check_position_bad.log \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the check passed a pin moved by one track"; exit 1; }; \
	  ! grep "^FAIL:" $(LAYOUT_DIR)/logs/floorplan_check_position_bad.log | grep -qv "^FAIL: pin $(BAD_MOVED_PIN) moved" \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the moved pin failed another part of the check"; exit 1; }
	python3 scripts/floorplan_faults.py extra-cells $(BAD_EXTRA_CELLS) $(ROUTED_BAD_LAYOUT) $(LAYOUT_DIR)/logs/extra_cells_bad.def
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_DIR)/logs/extra_cells_bad.def \
	  > $(LAYOUT_DIR)/logs/floorplan_check_utilisation_bad.log 2>&1; \
	  status=$$?; rm -f $(LAYOUT_DIR)/logs/extra_cells_bad.def; \
	  grep "^utilisation\|^FAIL:" $(LAYOUT_DIR)/logs/floorplan_check_utilisation_bad.log; \
	  test $$status -ne 0 && grep -q "^FAIL: routed utilisation" $(LAYOUT_DIR)/logs/floorplan_check_utilisation_bad.log \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the check passed a routed layout with $(BAD_EXTRA_CELLS) extra buffers"; exit 1; }; \
	  ! grep "^FAIL:" $(LAYOUT_DIR)/logs/floorplan_check_utilisation_bad.log | grep -qv "^FAIL: routed utilisation" \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the extra buffers failed another part of the check"; exit 1; }
	@echo "FLOORPLAN CHECK BAD PASS: the check failed on every faulty case"

# PLACED CASES
# On the placed layout alone, which CI has for a macro that it does not
# route. The check must also fail on the layout held to its own outline turned
# through 90 degrees, to the other die shape and to the keep-out in the other
# corner, and on copies with one pin mirrored onto the opposite edge and one
# moved along its edge to just outside its stretch of PIN_EDGES. The pin cases
# leave out PIN_ORDER and PIN_POSITIONS, so that PIN_EDGES alone judges them
# and each fails on its own line. The stretch case needs a stretch shorter
# than its edge, as the derivative's are; on the standard macro, whose
# stretches are whole edges, the fault cannot be made and the target fails.
PLACED_BAD_DEF = $(LAYOUT_DIR)/9_global_place.def
PLACED_BAD_OPPOSITE_PIN = scan_en
PLACED_BAD_STRETCH_PIN = clk
TURNED_DIE_AREA = $(word 2,$(DIE_AREA)) $(word 1,$(DIE_AREA)) $(word 4,$(DIE_AREA)) $(word 3,$(DIE_AREA))
TURNED_CORE_AREA = $(word 2,$(CORE_AREA)) $(word 1,$(CORE_AREA)) $(word 4,$(CORE_AREA)) $(word 3,$(CORE_AREA))
OTHER_DIE_SHAPE = $(if $(filter landscape,$(DIE_SHAPE)),portrait,landscape)
OTHER_KEEPOUT_CORNER = $(if $(filter northeast,$(KEEPOUT_CORNER)),northwest,northeast)

# $(call floorplan_bad_case,NAME,SETTINGS,LAYOUT,FAIL LINE,FAULT[,alone]): the
# check must fail on LAYOUT with SETTINGS and print FAIL LINE, and with alone
# no other FAIL line
define floorplan_bad_case
	$(2) openroad -python -exit scripts/check_floorplan.py $(3) > $(LAYOUT_DIR)/logs/floorplan_check_$(1)_bad.log 2>&1; \
	  status=$$?; grep "$(4)" $(LAYOUT_DIR)/logs/floorplan_check_$(1)_bad.log; \
	  test $$status -ne 0 && grep -q "$(4)" $(LAYOUT_DIR)/logs/floorplan_check_$(1)_bad.log \
	  || { echo "FLOORPLAN CHECK BAD FAIL: the check passed $(5)"; exit 1; }$(if $(6),; \
	  ! grep "^FAIL:" $(LAYOUT_DIR)/logs/floorplan_check_$(1)_bad.log | grep -qv "$(4)" \
	  || { echo "FLOORPLAN CHECK BAD FAIL: $(5) failed another part of the check"; exit 1; })
endef

layout-check-bad-placed: $(LAYOUT_DIR)/9_global_place.odb $(FLOORPLAN_CHECK) scripts/floorplan_faults.py
	! openroad -python -exit scripts/check_floorplan.py --bad > $(LAYOUT_DIR)/logs/floorplan_check_tiny_bad.log 2>&1
	$(call floorplan_bad_case,turned,DIE_AREA="$(TURNED_DIE_AREA)" CORE_AREA="$(TURNED_CORE_AREA)",$(PLACED_BAD_DEF),^FAIL: die_area,its outline turned through 90 degrees)
	$(call floorplan_bad_case,shape,DIE_SHAPE=$(OTHER_DIE_SHAPE),$(PLACED_BAD_DEF),^FAIL: die is ,a $(DIE_SHAPE) die as $(OTHER_DIE_SHAPE),alone)
	$(call floorplan_bad_case,corner,KEEPOUT_CORNER=$(OTHER_KEEPOUT_CORNER),$(PLACED_BAD_DEF),^FAIL: no placement blockage covers the keep-out,the keep-out in the $(OTHER_KEEPOUT_CORNER) corner)
	python3 scripts/floorplan_faults.py opposite-edge $(PLACED_BAD_OPPOSITE_PIN) $(PLACED_BAD_DEF) $(LAYOUT_DIR)/logs/pin_edge_bad.def
	$(call floorplan_bad_case,edge,PIN_ORDER= PIN_POSITIONS=,$(LAYOUT_DIR)/logs/pin_edge_bad.def,^FAIL: pin $(PLACED_BAD_OPPOSITE_PIN) is not on the ,pin $(PLACED_BAD_OPPOSITE_PIN) on the opposite edge,alone)
	python3 scripts/floorplan_faults.py out-of-stretch $(PLACED_BAD_STRETCH_PIN) $(PLACED_BAD_DEF) $(LAYOUT_DIR)/logs/pin_stretch_bad.def
	$(call floorplan_bad_case,stretch,PIN_ORDER= PIN_POSITIONS=,$(LAYOUT_DIR)/logs/pin_stretch_bad.def,^FAIL: pin $(PLACED_BAD_STRETCH_PIN) lies outside its stretch,pin $(PLACED_BAD_STRETCH_PIN) outside its stretch,alone)
	@rm -f $(LAYOUT_DIR)/logs/pin_edge_bad.def $(LAYOUT_DIR)/logs/pin_stretch_bad.def
	@echo "FLOORPLAN CHECK BAD PASS: the check failed on every faulty case of the placed layout"

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/9_global_place.odb $(FLOW_DIR)/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd layout_def=$(LAYOUT_DIR)/9_global_place.def -rd picture=$@ \
	  -r $(FLOW_DIR)/picture.py > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail $(LAYOUT_DIR)/logs/picture.log; exit 1; }

.PHONY: floorplan place repair-place spares clock-tree global-route detail-route eco gds gds-check-bad route-gate-bad \
  clock-report clock-report-bad clock-gate-duty layout-reports layout-check layout-check-routed layout-check-bad layout-check-bad-placed \
  layout-picture layout FORCE
floorplan: $(LAYOUT_DIR)/6_pdn.odb
place: $(LAYOUT_DIR)/9_global_place.odb
repair-place: $(LAYOUT_DIR)/10_repair_place.odb
spares: $(LAYOUT_DIR)/10_1_spares.odb
clock-tree: $(LAYOUT_DIR)/11_clock_tree.odb
global-route: $(LAYOUT_DIR)/12_global_route.odb
detail-route: $(LAYOUT_DIR)/13_detail_route.odb
eco: $(LAYOUT_DIR)/14_eco.odb
gds: $(FINAL).gds
clock-report: $(foreach corner,$(CLOCK_REPORT_CORNERS),$(LAYOUT_DIR)/reports/clock_$(corner).rpt)
layout-reports: $(LAYOUT_DIR)/reports/timing.rpt
layout-check: $(LAYOUT_DIR)/reports/floorplan_check.txt
layout-check-routed: $(LAYOUT_DIR)/reports/floorplan_check_routed.txt
layout-picture: $(LAYOUT_DIR)/placed.png
layout: layout-reports layout-check layout-check-bad$(if $(PIN_ORDER),,-placed) layout-picture
FORCE:

# OUTLINE
# Derived from a routed layout by the rule of the specification, section RTL
# freeze. The check must also fail on a layout that is not routed.
OUTLINE_LAYOUT ?= $(FINAL).def

outline:
	python3 scripts/derive_outline.py $(OUTLINE_LAYOUT)

outline-bad: $(LAYOUT_DIR)/9_global_place.def
	@mkdir -p $(LAYOUT_DIR)/logs
	@if python3 scripts/derive_outline.py $< > $(LAYOUT_DIR)/logs/outline_bad.log 2>&1; then \
	  echo "OUTLINE BAD FAIL: an outline was derived from a placed layout"; exit 1; fi
	@grep "^OUTLINE FAIL: .* is not routed" $(LAYOUT_DIR)/logs/outline_bad.log \
	  || { echo "OUTLINE BAD FAIL: the derivation failed for another reason"; tail -n 3 $(LAYOUT_DIR)/logs/outline_bad.log; exit 1; }

.PHONY: outline outline-bad

# IR-DROP FEED POINTS
# Regenerated from the final DEF of the macro being built; the committed copy
# must match it
POWER_SOURCES = signoff/power_sources$(if $(VARIANT),_$(VARIANT)).toml

power-sources: $(LAYOUT_DIR)/tucana_desp.def
	python3 scripts/power_sources.py $< $(POWER_SOURCES)

# The generator must also fail on copies of a DEF with its TopMetal1 straps
# drawn over the die's whole height, through the keep-out, with the die 100 um
# narrower than its grid, and without the keep-out's TopMetal1 blockage.
# POWER_SOURCES_BAD_DEF can name a stage's DEF where no routed one stands.
POWER_SOURCES_BAD_DEF ?= $(LAYOUT_DIR)/tucana_desp.def
POWER_SOURCES_BAD_DIR = $(LAYOUT_DIR)/power_sources_bad
POWER_SOURCES_BAD_CASES = straps narrow unblocked
POWER_SOURCES_BAD_REASON_straps = ^POWER SOURCES FAIL: .* feed point .* is in the keep-out
POWER_SOURCES_BAD_REASON_narrow = ^POWER SOURCES FAIL: .* feed point .* is off the die
POWER_SOURCES_BAD_REASON_unblocked = ^POWER SOURCES FAIL: the DEF has no TopMetal1 blockage
POWER_SOURCES_BAD_EDIT_straps = /^DIEAREA/ { bottom = $$4; top = $$8 } \
  { for (i = 5; i + 7 <= NF; i++) if ($$i == "STRIPE" && $$(i - 4) == "TopMetal1" && $$(i + 2) == $$(i + 6)) { $$(i + 3) = bottom; $$(i + 7) = top } }
POWER_SOURCES_BAD_EDIT_narrow = /^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { $$7 -= 100 * units }
POWER_SOURCES_BAD_EDIT_unblocked = /- LAYER TopMetal1 RECT/ { next }

define power_sources_bad_case
	@awk '$(POWER_SOURCES_BAD_EDIT_$(1)) { print }' $(POWER_SOURCES_BAD_DEF) > $(POWER_SOURCES_BAD_DIR)/$(1).def
	@if python3 scripts/power_sources.py $(POWER_SOURCES_BAD_DIR)/$(1).def $(POWER_SOURCES_BAD_DIR)/$(1).toml \
	    > $(POWER_SOURCES_BAD_DIR)/$(1).log 2>&1; then \
	  echo "POWER SOURCES BAD FAIL: the generator passed the $(1) case"; exit 1; fi
	@rm -f $(POWER_SOURCES_BAD_DIR)/$(1).def
	@test ! -e $(POWER_SOURCES_BAD_DIR)/$(1).toml || { echo "POWER SOURCES BAD FAIL: the $(1) case wrote feed points"; exit 1; }
	@grep -m 1 -E '$(POWER_SOURCES_BAD_REASON_$(1))' $(POWER_SOURCES_BAD_DIR)/$(1).log \
	  || { tail -n 3 $(POWER_SOURCES_BAD_DIR)/$(1).log; echo "POWER SOURCES BAD FAIL: the $(1) case failed for another reason"; exit 1; }

endef

power-sources-bad: $(POWER_SOURCES_BAD_DEF) scripts/power_sources.py
	@rm -rf $(POWER_SOURCES_BAD_DIR) && mkdir -p $(POWER_SOURCES_BAD_DIR)
	$(foreach case,$(POWER_SOURCES_BAD_CASES),$(call power_sources_bad_case,$(case)))
	@echo "POWER SOURCES BAD PASS: the generator failed on each of $(POWER_SOURCES_BAD_CASES)"

.PHONY: power-sources power-sources-bad

# ROUTED PICTURE
# An ECO's picture, with the spare groups that its edit list uses, is made by
# make metal-eco-picture
$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/tucana_desp.gds $(FLOW_DIR)/picture_routed.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(LAYOUT_DIR)/tucana_desp.gds -rd spare_def=$(LAYOUT_DIR)/tucana_desp.def \
	  -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd picture=$@ \
	  -r $(FLOW_DIR)/picture_routed.py > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1 || { tail $(LAYOUT_DIR)/logs/picture_routed.log; exit 1; }

routed-picture: $(LAYOUT_DIR)/routed.png

.PHONY: routed-picture

# UNIT PICTURES
# Standard cells coloured by unit in the placed and the routed DEF that stand
# in the layout folder, which is not rebuilt for them. LAYOUT_RUN names the run
# in the pictures.
LAYOUT_RUN ?=

unit-pictures:
	@mkdir -p $(LAYOUT_DIR)/logs
	@for layout in "placed:global placement:$(LAYOUT_DIR)/9_global_place.def" "routed:routed:$(FINAL).def"; do \
	  name=$${layout%%:*}; stage=$${layout#*:}; stage=$${stage%%:*}; def=$${layout##*:}; \
	  test -f $$def || { echo "UNIT PICTURE FAIL: no layout $$def"; exit 1; }; \
	  picture=$(LAYOUT_DIR)/$${name}_units.png; \
	  UNIT_PATTERNS='$(UNIT_PATTERNS)' QT_QPA_PLATFORM=offscreen klayout -zz -rd layout_def=$$def -rd picture=$$picture \
	    -rd label="$(if $(LAYOUT_RUN),$(LAYOUT_RUN) )$$stage" -r $(FLOW_DIR)/picture_units.py \
	    > $(LAYOUT_DIR)/logs/picture_$${name}_units.log 2>&1 \
	    || { tail $(LAYOUT_DIR)/logs/picture_$${name}_units.log; exit 1; }; \
	  size=$$(stat -c %s $$picture); \
	  test $$size -le $(UNIT_PICTURE_LIMIT) || { echo "UNIT PICTURE FAIL: $$picture has $$size bytes"; exit 1; }; \
	  echo "$$picture: $$(grep '^PICTURE' $(LAYOUT_DIR)/logs/picture_$${name}_units.log | cut -d' ' -f2-)"; \
	done

.PHONY: unit-pictures

# RELEASED LAYOUT
# The standard macro's release is rebuilt from this commit's sources: its
# routed DEF must equal release 2.3's layout g9 byte for byte. The check must
# also fail on a copy of that DEF with one coordinate changed.
RELEASED_DEF_SHA256 = c26c4c8659fc109d90d3b94869f62b7dac809de93470a4072f29159bfd43db77
RELEASED_DEF ?= $(RELEASE_LAYOUT_DIR)/tucana_desp.def

released-def-check: $(if $(VARIANT),,$(RELEASED_DEF))
	@test -z "$(VARIANT)" || { echo "RELEASED DEF FAIL: only the standard macro has a released layout to rebuild"; exit 1; }
	@test -f $(RELEASED_DEF) || { echo "RELEASED DEF FAIL: no layout $(RELEASED_DEF)"; exit 1; }
	@sum=$$(sha256sum $(RELEASED_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASED_DEF_SHA256)" ]; then echo "RELEASED DEF PASS: $(RELEASED_DEF) is g9's routed DEF"; \
	else echo "RELEASED DEF FAIL: $(RELEASED_DEF) has sha256 $$sum, not g9's $(RELEASED_DEF_SHA256)"; exit 1; fi

released-def-check-bad: $(RELEASED_DEF)
	@mkdir -p $(RELEASE_LAYOUT_DIR)/logs
	awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(RELEASED_DEF) > $(RELEASE_LAYOUT_DIR)/logs/released_bad.def
	! cmp -s $(RELEASED_DEF) $(RELEASE_LAYOUT_DIR)/logs/released_bad.def
	$(MAKE) --no-print-directory released-def-check RELEASED_DEF=$(RELEASE_LAYOUT_DIR)/logs/released_bad.def \
	  > $(RELEASE_LAYOUT_DIR)/logs/released_bad.log 2>&1; status=$$?; rm -f $(RELEASE_LAYOUT_DIR)/logs/released_bad.def; \
	  cat $(RELEASE_LAYOUT_DIR)/logs/released_bad.log; \
	  test $$status -ne 0 && grep -q "^RELEASED DEF FAIL: .* has sha256" $(RELEASE_LAYOUT_DIR)/logs/released_bad.log \
	  || { echo "RELEASED DEF BAD FAIL: the check passed a changed DEF"; exit 1; }
	@echo "RELEASED DEF BAD PASS: the check failed on a DEF with one coordinate changed"

.PHONY: released-def-check released-def-check-bad

