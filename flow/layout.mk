include flow/settings.mk

LAYOUT_DIR = build/layout
FLOW_DIR = flow

PLATFORM_SETTINGS = PLATFORM_DIR KIT_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES \
  PLACE_SITE DESIGN_NAME SDC_FILE CONSTRAINT_CHECK FLOW_DIR
FLOORPLAN_SETTINGS = SYNTH_NETLIST_FILES CORE_UTILIZATION CORE_ASPECT_RATIO \
  CELL_GROWTH CORE_MARGIN
KEEPOUT_SETTINGS = KEEPOUT_WIDTH KEEPOUT_HEIGHT KEEPOUT_HALO
MACRO_SETTINGS = MACRO_CHANNEL MACRO_PLACE_HALO SAMPLE_GAP CLUSTER_PATTERN CLUSTER_DENSITY
PIN_SETTINGS = IO_PLACER_H IO_PLACER_V PIN_EDGE_CLEARANCE
SCAN_SETTINGS = SCAN_CHAINS SCAN_CLOCK_CHAIN SCAN_BUFFER SCAN_FANOUT
PDN_SETTINGS = MACRO_PLACE_HALO PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_SRAM_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH
PLACE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN

export $(PLATFORM_SETTINGS) $(FLOORPLAN_SETTINGS) $(KEEPOUT_SETTINGS) $(MACRO_SETTINGS) \
  $(PIN_SETTINGS) $(SCAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS)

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
$(eval $(call layout_stage,2_keepout,$(FLOW_DIR)/keepout.tcl,$(LAYOUT_DIR)/1_floorplan.odb,,$(KEEPOUT_SETTINGS)))
$(eval $(call layout_stage,3_macros,$(FLOW_DIR)/macros.tcl,$(LAYOUT_DIR)/2_keepout.odb,,$(MACRO_SETTINGS)))
$(eval $(call layout_stage,4_pins,$(FLOW_DIR)/pins.tcl,$(LAYOUT_DIR)/3_macros.odb,,$(PIN_SETTINGS)))
$(eval $(call layout_stage,5_scan_swap,$(FLOW_DIR)/scan_swap.tcl,$(LAYOUT_DIR)/4_pins.odb,,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,6_pdn,$(FLOW_DIR)/pdn.tcl,$(LAYOUT_DIR)/5_scan_swap.odb,,$(PDN_SETTINGS)))
$(eval $(call layout_stage,7_place_initial,$(FLOW_DIR)/place_initial.tcl,$(LAYOUT_DIR)/6_pdn.odb,,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,8_scan_stitch,$(FLOW_DIR)/scan_stitch.tcl,$(LAYOUT_DIR)/7_place_initial.odb,,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,9_global_place,$(FLOW_DIR)/global_place.tcl,$(LAYOUT_DIR)/8_scan_stitch.odb,,$(PLACE_SETTINGS)))

# REPORTS, CHECK AND PICTURE
$(LAYOUT_DIR)/reports/timing.rpt: $(LAYOUT_DIR)/9_global_place.odb $(FLOW_DIR)/report_timing.tcl $(STAGE_COMMON)
	@mkdir -p $(LAYOUT_DIR)/reports
	INPUT_DB=$< REPORT_DIR=$(LAYOUT_DIR)/reports $(PNR) $(FLOW_DIR)/report_timing.tcl \
	  > $(LAYOUT_DIR)/logs/report_timing.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/report_timing.log; exit 1; }

$(LAYOUT_DIR)/reports/floorplan_check.txt: $(LAYOUT_DIR)/9_global_place.odb scripts/check_floorplan.py
	@mkdir -p $(LAYOUT_DIR)/reports
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_DIR)/9_global_place.def > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

# The check must also fail on its own tiny faulty floorplan
layout-check-bad:
	! openroad -python -exit scripts/check_floorplan.py --bad

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/9_global_place.odb $(FLOW_DIR)/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd layout_def=$(LAYOUT_DIR)/9_global_place.def -rd picture=$@ \
	  -r $(FLOW_DIR)/picture.py > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail $(LAYOUT_DIR)/logs/picture.log; exit 1; }

.PHONY: floorplan place layout-reports layout-check layout-check-bad layout-picture layout FORCE
floorplan: $(LAYOUT_DIR)/6_pdn.odb
place: $(LAYOUT_DIR)/9_global_place.odb
layout-reports: $(LAYOUT_DIR)/reports/timing.rpt
layout-check: $(LAYOUT_DIR)/reports/floorplan_check.txt
layout-picture: $(LAYOUT_DIR)/placed.png
layout: layout-reports layout-check layout-check-bad layout-picture
FORCE:
