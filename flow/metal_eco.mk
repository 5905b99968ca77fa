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
ECO_STAMP_SETTINGS = $(PLATFORM_SETTINGS) $(ECO_SETTINGS) ECO_ROUTE_TOOL_OPTIONS
ECO_SCRIPTS = $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/open_scenes.tcl $(FLOW_DIR)/repair_setup.tcl $(SHIFT_SDC_FILE) \
  $(LAYOUT_HOOK) $(STAGE_COMMON)

# $(call content_stamp,STAMP,FILES,TEXT) writes the sums of the files and the
# text into the stamp, and rewrites it only when they change
content_stamp = { sha256sum $(2); echo '$(3)'; } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# STAGE, COMPARISON AND GDS
# Each step is redone when the content of its inputs changes, not their dates.
# Arguments: folder, base folder, edit list.
define metal_eco_stage
$(1)/metal_eco.inputs: $(2)/$(DESIGN_NAME).odb $(2)/$(DESIGN_NAME).def $(2)/14_eco.spef $(3) $(ECO_SCRIPTS) FORCE
	@mkdir -p $(1)/logs
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),PNR=$$(PNR) $$(foreach name,$$(ECO_STAMP_SETTINGS),$$(name)=$$($$(name))))

$(1)/$(DESIGN_NAME).odb: PNR_THREADS = 4
# The comparison and GDS of an earlier run go first, so that none is left
# beside a new database
$(1)/$(DESIGN_NAME).odb: $(1)/metal_eco.inputs
	@echo "metal eco: $(3) on $(2)"
	@rm -f $(1)/reports/eco_check.rpt $(1)/$(DESIGN_NAME).gds
	@start=$$$$(date +%s); \
	INPUT_DB=$(2)/$(DESIGN_NAME).odb OUTPUT_DB=$$@ ECO_EDITS=$(3) ECO_BASE_SPEF=$(2)/14_eco.spef \
	  $$(PNR) $(FLOW_DIR)/metal_eco.tcl > $(1)/logs/metal_eco.log 2>&1 \
	  || { grep -h "fault:\|Error" $(1)/logs/metal_eco.log; tail -n 5 $(1)/logs/metal_eco.log; rm -f $$@; exit 1; }; \
	echo "metal_eco $$$$(( $$$$(date +%s) - start )) s" >> $(1)/logs/times.txt
	@cat $(1)/reports/metal_eco.rpt

$(1)/$(DESIGN_NAME).def $(1)/$(DESIGN_NAME).v $(1)/$(DESIGN_NAME).spef: $(1)/$(DESIGN_NAME).odb ;

# Cells, ports and supply against the base, and the router's count
$(1)/eco_check.inputs: $(1)/$(DESIGN_NAME).def $(2)/$(DESIGN_NAME).def $(FLOW_DIR)/eco_check.py FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $(1)/reports/eco_drc.rpt,)

$(1)/reports/eco_check.rpt: $(1)/eco_check.inputs
	@start=$$$$(date +%s); \
	python3 $(FLOW_DIR)/eco_check.py --base $(2)/$(DESIGN_NAME).def --eco $(1)/$(DESIGN_NAME).def \
	  --drc $(1)/reports/eco_drc.rpt > $$@.new 2>&1 || { cat $$@.new; exit 1; }; \
	echo "eco_check $$$$(( $$$$(date +%s) - start )) s" >> $(1)/logs/times.txt
	@mv $$@.new $$@
	@cat $$@

# The GDS is written only after the comparison has passed
$(1)/gds.inputs: $(1)/$(DESIGN_NAME).def $(FLOW_DIR)/gds.py $(GDS_FILES) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),GDS_ALLOW_EMPTY=$$(GDS_ALLOW_EMPTY))

$(1)/$(DESIGN_NAME).gds: $(1)/gds.inputs | $(1)/reports/eco_check.rpt
	@start=$$$$(date +%s); \
	GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd layout_def=$(1)/$(DESIGN_NAME).def \
	  -rd gds_out=$(1)/$(DESIGN_NAME).new.gds -r $(FLOW_DIR)/gds.py > $(1)/logs/gds.log 2>&1 \
	  || { grep "^GDS" $(1)/logs/gds.log; rm -f $(1)/$(DESIGN_NAME).new.gds; exit 1; }; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s" >> $(1)/logs/times.txt
	@mv $(1)/$(DESIGN_NAME).new.gds $$@
	@grep "^GDS" $(1)/logs/gds.log
endef

# A folder of its own for each ECO, never the base's
ifneq ($(ECO_EDITS),)
ifeq ($(abspath $(ECO_DIR)),$(abspath $(ECO_BASE)))
$(error METAL ECO FAIL: ECO_DIR is the base folder $(ECO_BASE), give another)
endif
$(eval $(call metal_eco_stage,$(ECO_DIR),$(ECO_BASE),$(ECO_EDITS)))
endif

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
