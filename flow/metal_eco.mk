# METAL-ONLY ECO
# An edit list applied to the routed database of a release, for example
#   make metal-eco ECO_BASE=build/layout ECO_EDITS=eco/fix.txt ECO_DIR=build/eco/fix
# Only the spare cells and the nets that the list names change. The base
# folder is read, never written.
ECO_BASE ?= $(LAYOUT_DIR)
ECO_EDITS ?=
ECO_DIR ?= $(BUILD)/eco/$(basename $(notdir $(ECO_EDITS)))
ECO_DB = $(ECO_DIR)/$(DESIGN_NAME)
ifneq ($(filter metal-eco%,$(MAKECMDGOALS)),)
ifeq ($(ECO_EDITS),)
$(error METAL ECO FAIL: no edit list, give ECO_EDITS)
endif
endif
export ECO_ROUTE_TOOL_OPTIONS
ECO_INPUTS = $(ECO_BASE)/$(DESIGN_NAME).odb $(ECO_BASE)/$(DESIGN_NAME).def $(ECO_BASE)/14_eco.spef $(ECO_EDITS) \
  $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/open_scenes.tcl $(FLOW_DIR)/repair_setup.tcl $(SHIFT_SDC_FILE) $(LAYOUT_HOOK) $(STAGE_COMMON)

$(ECO_DB).odb: PNR_THREADS = 4

$(ECO_DB).odb: $(ECO_INPUTS)
	@mkdir -p $(ECO_DIR)/logs
	@echo "metal eco: $(ECO_EDITS) on $(ECO_BASE)"
	@start=$$(date +%s); \
	INPUT_DB=$(ECO_BASE)/$(DESIGN_NAME).odb OUTPUT_DB=$@ ECO_EDITS=$(ECO_EDITS) ECO_BASE_SPEF=$(ECO_BASE)/14_eco.spef \
	  $(PNR) $(FLOW_DIR)/metal_eco.tcl > $(ECO_DIR)/logs/metal_eco.log 2>&1 \
	  || { grep -h "fault:\|Error" $(ECO_DIR)/logs/metal_eco.log; tail -n 5 $(ECO_DIR)/logs/metal_eco.log; rm -f $@; exit 1; }; \
	echo "metal_eco $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt
	@cat $(ECO_DIR)/reports/metal_eco.rpt

# Cells, ports and supply against the base, and the router's count
$(ECO_DIR)/reports/eco_check.rpt: $(ECO_DB).odb $(FLOW_DIR)/eco_check.py
	@start=$$(date +%s); \
	python3 $(FLOW_DIR)/eco_check.py --base $(ECO_BASE)/$(DESIGN_NAME).def --eco $(ECO_DB).def \
	  --drc $(ECO_DIR)/reports/eco_drc.rpt > $@.new 2>&1 || { cat $@.new; exit 1; }; \
	echo "eco_check $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt
	@mv $@.new $@
	@cat $@

$(ECO_DB).gds: $(ECO_DIR)/reports/eco_check.rpt $(FLOW_DIR)/gds.py
	@start=$$(date +%s); \
	GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd layout_def=$(ECO_DB).def -rd gds_out=$(ECO_DB).new.gds \
	  -r $(FLOW_DIR)/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 || { grep "^GDS" $(ECO_DIR)/logs/gds.log; rm -f $(ECO_DB).new.gds; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt
	@mv $(ECO_DB).new.gds $@
	@grep "^GDS" $(ECO_DIR)/logs/gds.log

# The hand-off views of the change, in its own folder
metal-eco-views: $(ECO_DB).gds
	$(MAKE) views views-check VIEW_DB=$(ECO_DB).odb VIEW_DIR=$(ECO_DIR)/views VIEW_DEF=$(ECO_DB).def

# BAD INPUTS
# The stage must stop on an edit list that moves a cell and changes a base
# cell's pin without rewire, and the check must fail on a copy of the change
# with one base cell moved, together with the router's own count of the
# faults that the move makes.
ECO_BAD_DIR = $(ECO_DIR)/bad
ECO_BAD_EDITS = tests/eco/bad_edits.txt
ECO_BAD_CELL ?= hold13622
ECO_BAD_SEEN = 'would add, remove, move or resize a cell' 'is a base cell, whose pins change only by rewire' \
  'is a spare cell, which takes connect or disconnect' 'no net' 'unknown edit'

metal-eco-bad: PNR_THREADS = 4
metal-eco-bad: $(ECO_DIR)/reports/eco_check.rpt tests/eco/move_cell.tcl $(ECO_BAD_EDITS)
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/edits $(ECO_BAD_DIR)/moved/reports
	@if INPUT_DB=$(ECO_BASE)/$(DESIGN_NAME).odb OUTPUT_DB=$(ECO_BAD_DIR)/edits/$(DESIGN_NAME).odb ECO_EDITS=$(ECO_BAD_EDITS) \
	  ECO_BASE_SPEF=$(ECO_BASE)/14_eco.spef $(PNR) $(FLOW_DIR)/metal_eco.tcl > $(ECO_BAD_DIR)/edits/metal_eco.log 2>&1; then \
	  echo "METAL ECO BAD FAIL: the stage took $(ECO_BAD_EDITS)"; exit 1; fi
	@grep "edit fault:" $(ECO_BAD_DIR)/edits/metal_eco.log
	@for seen in $(ECO_BAD_SEEN); do \
	  grep -q "edit fault:.*$$seen" $(ECO_BAD_DIR)/edits/metal_eco.log \
	    || { echo "METAL ECO BAD FAIL: the stage missed '$$seen'"; exit 1; }; \
	done
	@test ! -e $(ECO_BAD_DIR)/edits/$(DESIGN_NAME).odb || { echo "METAL ECO BAD FAIL: the stage wrote a database"; exit 1; }
	INPUT_DB=$(ECO_DB).odb OUTPUT_DB=$(ECO_BAD_DIR)/moved/$(DESIGN_NAME).odb MOVE_CELL='$(ECO_BAD_CELL)' \
	  $(PNR) tests/eco/move_cell.tcl > $(ECO_BAD_DIR)/moved/move_cell.log 2>&1 \
	  || { tail -n 5 $(ECO_BAD_DIR)/moved/move_cell.log; exit 1; }
	@if python3 $(FLOW_DIR)/eco_check.py --base $(ECO_BASE)/$(DESIGN_NAME).def --eco $(ECO_BAD_DIR)/moved/$(DESIGN_NAME).def \
	  --drc $(ECO_BAD_DIR)/moved/reports/eco_drc.rpt > $(ECO_BAD_DIR)/moved/eco_check.rpt 2>&1; then \
	  echo "METAL ECO BAD FAIL: the check passed a moved cell"; exit 1; fi
	@grep "^ECO CHECK" $(ECO_BAD_DIR)/moved/eco_check.rpt
	@grep -q "^ECO CHECK FAIL:.*1 cells moved.*router violations" $(ECO_BAD_DIR)/moved/eco_check.rpt \
	  || { echo "METAL ECO BAD FAIL: the check failed for another reason"; exit 1; }
	@echo "METAL ECO BAD PASS: the stage stopped on the bad edit list, and the check failed on the moved cell"

.PHONY: metal-eco metal-eco-views metal-eco-bad
metal-eco: $(ECO_DB).gds

# Routed picture with the spare groups that the edit list uses
$(ECO_DIR)/routed.png: $(ECO_DB).gds $(ECO_EDITS) $(FLOW_DIR)/picture_routed.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(ECO_DB).gds -rd spare_def=$(ECO_DB).def -rd eco_edits=$(ECO_EDITS) \
	  -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd picture=$@ \
	  -r $(FLOW_DIR)/picture_routed.py > $(ECO_DIR)/logs/picture_routed.log 2>&1 || { tail $(ECO_DIR)/logs/picture_routed.log; exit 1; }
	@grep "^PICTURE" $(ECO_DIR)/logs/picture_routed.log

metal-eco-picture: $(ECO_DIR)/routed.png

.PHONY: metal-eco-picture
