# METAL-ONLY ECO
# An edit list applied to the routed database of a release, for example
#   make metal-eco ECO_BASE=build/layout ECO_EDITS=eco/fix.txt ECO_DIR=build/eco/fix
# Only the spare cells and the nets that the list names change. The base
# folder is read, never written. On release 2.1's base the result is judged at
# both speed grades, 135 and 120 MHz, by make eco-timing (section TIMING AT
# BOTH GRADES), and the stage's own report times it at CORE_PERIOD alone.
# The derivative's ECOs (VARIANT=v) have folders, sign-off runs and a
# configuration of their own.
ECO_VARIANT = $(if $(VARIANT),_$(VARIANT))
# Each macro's trial lists name its own layout's cells: tests/eco, and
# tests/eco_v for the derivative
ECO_TRIAL_HOME = tests/eco$(ECO_VARIANT)
ECO_SIGNOFF_CONFIG = signoff/$(MACRO_NAME)_eco.toml
ECO_BASE ?= $(LAYOUT_DIR)
ECO_EDITS ?=
ECO_DIR ?= $(BUILD)/eco$(ECO_VARIANT)/$(basename $(notdir $(ECO_EDITS)))
ECO_DB = $(ECO_DIR)/$(DESIGN_NAME)
ifneq ($(filter metal-eco% eco-frozen% eco-timing%,$(MAKECMDGOALS)),)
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
ECO_BAD_EDITS = $(ECO_TRIAL_HOME)/bad_edits.txt
ECO_BAD_SEEN = 'would add, remove, move or resize a cell' 'is a base cell, whose pins change only by rewire' \
  'is a spare cell, which takes connect or disconnect' 'no net' 'unknown edit'
# The first stage of the core reset's synchroniser, a register that every
# layout holds under the same name and that no trial touches
ECO_BAD_CELL ?= u_rst_core.stage1$$_DFF_P_

# $(call move_cell,FOLDER) writes a copy of the ECO's database into FOLDER
# with ECO_BAD_CELL two sites to the right and its wires as they were
move_cell = INPUT_DB=$(ECO_DB).odb OUTPUT_DB=$(1)/$(DESIGN_NAME).odb MOVE_CELL='$(ECO_BAD_CELL)' \
  $(PNR) tests/eco/move_cell.tcl > $(1)/move_cell.log 2>&1 || { tail -n 5 $(1)/move_cell.log; exit 1; }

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
	$(call move_cell,$(ECO_BAD_DIR)/moved)
	@if python3 $(FLOW_DIR)/eco_check.py --base $(ECO_BASE)/$(DESIGN_NAME).def --eco $(ECO_BAD_DIR)/moved/$(DESIGN_NAME).def \
	  --drc $(ECO_BAD_DIR)/moved/reports/eco_drc.rpt > $(ECO_BAD_DIR)/moved/eco_check.rpt 2>&1; then \
	  echo "METAL ECO BAD FAIL: the check passed a moved cell"; exit 1; fi
	@grep "^ECO CHECK" $(ECO_BAD_DIR)/moved/eco_check.rpt
	@grep -q "^ECO CHECK FAIL:.*1 cells moved.*router violations" $(ECO_BAD_DIR)/moved/eco_check.rpt \
	  || { echo "METAL ECO BAD FAIL: the check failed for another reason"; exit 1; }
	@echo "METAL ECO BAD PASS: the stage stopped on the bad edit list, and the check failed on the moved cell"

.PHONY: metal-eco metal-eco-views metal-eco-bad
metal-eco: $(ECO_DB).gds

# FROZEN COMPARISON
# Sign-off's comparison of the ECO with its base. The cells that the edit
# list changes are excepted in ECO_FROZEN, a part of the sign-off
# configuration that each edit list has beside it (the trial's is written
# with its list).
ECO_FROZEN ?= $(patsubst %_edits.txt,%_frozen.toml,$(filter %_edits.txt,$(ECO_EDITS)))
ECO_FROZEN_OUT = $(BUILD_DIR)/signoff/frozen_$(notdir $(ECO_DIR))$(ECO_VARIANT)
eco_frozen_run = signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(1) -D base=$(ECO_BASE) -D edits=$(ECO_FROZEN) \
  --only frozen --out $(2)

eco-frozen: $(ECO_DB).gds
	@test -f "$(ECO_FROZEN)" || { echo "ECO FROZEN FAIL: no exceptions '$(ECO_FROZEN)' for $(ECO_EDITS), give ECO_FROZEN"; exit 1; }
	$(call eco_frozen_run,$(ECO_DIR),$(ECO_FROZEN_OUT))

# The comparison must also fail on a copy of the ECO with one base cell moved,
# and on that cell's placement
ECO_FROZEN_BAD_DIR = $(ECO_DIR)/frozen_bad

.PHONY: eco-frozen eco-frozen-bad

eco-frozen-bad: PNR_THREADS = 4
eco-frozen-bad: $(ECO_DB).gds tests/eco/move_cell.tcl tests/eco/frozen_moved.py
	@test -f "$(ECO_FROZEN)" || { echo "ECO FROZEN FAIL: no exceptions '$(ECO_FROZEN)' for $(ECO_EDITS), give ECO_FROZEN"; exit 1; }
	@rm -rf $(ECO_FROZEN_BAD_DIR) && mkdir -p $(ECO_FROZEN_BAD_DIR)/reports
	@$(call move_cell,$(ECO_FROZEN_BAD_DIR))
	@grep "^moved" $(ECO_FROZEN_BAD_DIR)/move_cell.log
	@cp $(ECO_DB).gds $(ECO_FROZEN_BAD_DIR)/$(DESIGN_NAME).gds
	@if $(call eco_frozen_run,$(ECO_FROZEN_BAD_DIR),$(ECO_FROZEN_OUT)_bad) > $(ECO_FROZEN_BAD_DIR)/frozen.log 2>&1; then \
	  tail -n 5 $(ECO_FROZEN_BAD_DIR)/frozen.log; echo "ECO FROZEN BAD FAIL: the comparison passed a moved cell"; exit 1; fi
	@python3 tests/eco/frozen_moved.py $(ECO_FROZEN_OUT)_bad/report.json '$(ECO_BAD_CELL)' \
	  || { echo "ECO FROZEN BAD FAIL: the comparison failed for another reason"; exit 1; }
	@echo 'ECO FROZEN BAD PASS: the comparison failed on $(ECO_BAD_CELL) moved'

# TIMING AT BOTH GRADES
# The stage itself times the change at CORE_PERIOD alone, the 135 MHz grade,
# with the router's extraction. Release 2.1 is sold at 135 MHz and specified at
# 120 MHz, so sign-off's timing judges the routed ECO at each grade in a run of
# its own, and both runs must end PARTIAL with every check of the group passed.
# The two run side by side, each on ECO_TIMING_JOBS cores.
ECO_GRADES = 135 120
ECO_TIMING_CHECKS = parasitics corners slack clocks electrical sdc constrained exceptions
ECO_TIMING_JOBS ?= 2
ECO_TIMING_OUT = $(BUILD_DIR)/signoff/timing_$(notdir $(ECO_DIR))$(ECO_VARIANT)
eco_timing_run = signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(ECO_DIR) -D base=$(ECO_BASE) -D edits=$(ECO_FROZEN) \
  -D grade=$(1) --only timing -j $(ECO_TIMING_JOBS) --out $(ECO_TIMING_OUT)_$(1)

.PHONY: eco-timing eco-timing-bad

eco-timing: $(ECO_DB).gds scripts/eco_timing.py
	@test -f "$(ECO_FROZEN)" || { echo "ECO TIMING FAIL: no exceptions '$(ECO_FROZEN)' for $(ECO_EDITS), give ECO_FROZEN"; exit 1; }
	@rm -f $(addprefix $(ECO_DIR)/logs/timing_,$(addsuffix .log,$(ECO_GRADES)))
	@echo "eco timing: $(ECO_DIR) on $(ECO_BASE) at grades $(ECO_GRADES)"
	@$(foreach grade,$(ECO_GRADES),$(call eco_timing_run,$(grade)) > $(ECO_DIR)/logs/timing_$(grade).log 2>&1 &) wait
	@status=0; for grade in $(ECO_GRADES); do \
	  python3 scripts/eco_timing.py --grade $$grade --macro $(MACRO_NAME) --log $(ECO_DIR)/logs/timing_$$grade.log \
	    --report $(ECO_TIMING_OUT)_$$grade/report.json --checks '$(ECO_TIMING_CHECKS)' || status=1; \
	done; exit $$status

# The same must fail at 135 MHz on the trial with a chain of inverter pairs
# added in front of a pin of its worst setup path, on setup into that path's
# endpoint. The chain is sized from the path's slack in the trial, which must
# not be negative, and the 120 MHz run is shown but not judged.
ECO_SLOW_DIR = $(ECO_DIR)/slow_path
ECO_SLOW_LISTS = $(ECO_DIR)/slow_lists
ECO_SLOW_SETTINGS = ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_SLOW_LISTS)/slow_edits.txt ECO_DIR=$(ECO_SLOW_DIR)

eco-timing-bad: PNR_THREADS = 4
eco-timing-bad: $(ECO_DB).gds scripts/eco_slow_path.tcl scripts/eco_slow_path.py scripts/eco_timing.py
	@test -f "$(ECO_FROZEN)" || { echo "ECO TIMING FAIL: no exceptions '$(ECO_FROZEN)' for $(ECO_EDITS), give ECO_FROZEN"; exit 1; }
	@rm -rf $(ECO_SLOW_LISTS) && mkdir -p $(ECO_SLOW_LISTS)
	@INPUT_DB=$(ECO_DB).odb ECO_SPEF=$(ECO_DB).spef SLOW_PATH_COUNT=100 SLOW_PATH_OUT=$(ECO_SLOW_LISTS)/points.txt \
	  $(PNR) scripts/eco_slow_path.tcl > $(ECO_SLOW_LISTS)/points.log 2>&1 || { tail -n 5 $(ECO_SLOW_LISTS)/points.log; exit 1; }
	@grep "^slow path:" $(ECO_SLOW_LISTS)/points.log
	@openroad -python -exit -threads 1 scripts/eco_slow_path.py $(ECO_DB).def $(ECO_SLOW_LISTS)/points.txt \
	  $(ECO_EDITS) $(ECO_FROZEN) $(ECO_SLOW_LISTS) > $(ECO_SLOW_LISTS)/write.log 2>&1; \
	status=$$?; grep -E "^(slow path|ECO SLOW PATH)" $(ECO_SLOW_LISTS)/write.log; \
	[ $$status -eq 0 ] || { grep -q "^ECO SLOW PATH FAIL" $(ECO_SLOW_LISTS)/write.log || tail -n 5 $(ECO_SLOW_LISTS)/write.log; exit 1; }
	$(MAKE) --no-print-directory metal-eco $(ECO_SLOW_SETTINGS)
	@if $(MAKE) --no-print-directory eco-timing $(ECO_SLOW_SETTINGS) > $(ECO_SLOW_LISTS)/timing.log 2>&1; then \
	  cat $(ECO_SLOW_LISTS)/timing.log; echo "ECO TIMING BAD FAIL: both grades passed the slow path"; exit 1; fi
	@grep "^ECO TIMING" $(ECO_SLOW_LISTS)/timing.log
	@endpoint=$$(cat $(ECO_SLOW_LISTS)/endpoint.txt); \
	grep "^ECO TIMING FAIL: grade 135: slack setup/func/slow" $(ECO_SLOW_LISTS)/timing.log | grep -qF " to $$endpoint" \
	  || { echo "ECO TIMING BAD FAIL: the 135 MHz run did not fail on setup into $$endpoint"; exit 1; }
	@echo "ECO TIMING BAD PASS: the 135 MHz run failed on setup into $$(cat $(ECO_SLOW_LISTS)/endpoint.txt)"

# Routed picture with the spare groups that the edit list uses
$(ECO_DIR)/routed.png: $(ECO_DB).gds $(ECO_EDITS) $(FLOW_DIR)/picture_routed.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(ECO_DB).gds -rd spare_def=$(ECO_DB).def -rd eco_edits=$(ECO_EDITS) \
	  -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd picture=$@ \
	  -r $(FLOW_DIR)/picture_routed.py > $(ECO_DIR)/logs/picture_routed.log 2>&1 || { tail $(ECO_DIR)/logs/picture_routed.log; exit 1; }
	@grep "^PICTURE" $(ECO_DIR)/logs/picture_routed.log

metal-eco-picture: $(ECO_DIR)/routed.png

.PHONY: metal-eco-picture

# TRIAL EDIT LISTS
# The trial's edit list and frozen exceptions, and the edit lists of the bad
# cases of the stage and the spare check, name cells and nets of the base
# layout in ECO_TRIAL_BASE. scripts/eco_trial.py writes them from the base's
# DEF and the slack at the input pins of the bus read mux. make
# eco-trial-lists writes them into ECO_TRIAL_HOME after the base layout changes,
# and make eco-trial-lists-check holds the committed ones to the base.
ECO_TRIAL_BASE ?= $(LAYOUT_DIR)
ECO_TRIAL_CELLS = u_ctrl.u_bridge.*
ECO_TRIAL_LISTS = trial_edits.txt trial_frozen.toml spare_reach_edits.txt bad_edits.txt
ECO_TRIAL_OUT = $(BUILD)/eco$(if $(VARIANT),_$(VARIANT))/trial_lists

$(ECO_TRIAL_OUT)/slack.txt: $(ECO_TRIAL_BASE)/$(DESIGN_NAME).def scripts/eco_trial_slack.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(ECO_TRIAL_BASE)/$(DESIGN_NAME).odb BASE_SPEF=$(ECO_TRIAL_BASE)/14_eco.spef TRIAL_CELLS='$(ECO_TRIAL_CELLS)' \
	  SLACK_OUT=$@ $(PNR) scripts/eco_trial_slack.tcl > $(@D)/slack.log 2>&1 || { tail -n 5 $(@D)/slack.log; exit 1; }
	@grep "^trial slack:" $(@D)/slack.log

# The lists as written for the base, which eco-trial-lists copies into
# ECO_TRIAL_HOME
ECO_TRIAL_WRITTEN = $(addprefix $(ECO_TRIAL_OUT)/written/,$(ECO_TRIAL_LISTS))

$(ECO_TRIAL_WRITTEN) &: $(ECO_TRIAL_OUT)/slack.txt scripts/eco_trial.py
	@rm -rf $(ECO_TRIAL_OUT)/written && mkdir -p $(ECO_TRIAL_OUT)/written
	@ECO_TRIAL_HOME=$(ECO_TRIAL_HOME) openroad -python -exit -threads 1 scripts/eco_trial.py $(ECO_TRIAL_BASE)/$(DESIGN_NAME).def $(ECO_TRIAL_OUT)/slack.txt \
	  $(ECO_TRIAL_OUT)/written > $(ECO_TRIAL_OUT)/write.log 2>&1; \
	status=$$?; grep -E "^(whole groups|trial|wrote|ECO TRIAL)" $(ECO_TRIAL_OUT)/write.log; \
	[ $$status -eq 0 ] || { grep -q "^ECO TRIAL FAIL" $(ECO_TRIAL_OUT)/write.log || tail -n 5 $(ECO_TRIAL_OUT)/write.log; \
	  rm -rf $(ECO_TRIAL_OUT)/written; exit 1; }

# $(call eco_trial_compare,COMMITTED) names each list that differs from the
# written one
eco_trial_compare = stale=""; \
  for list in $(ECO_TRIAL_LISTS); do cmp -s $(ECO_TRIAL_OUT)/written/$$list $(1)/$$list || stale="$$stale $(1)/$$list"; done; \
  if [ -n "$$stale" ]; then \
    for list in $$stale; do diff -u $$list $(ECO_TRIAL_OUT)/written/$$(basename $$list) | head -n 20; done; \
    echo "ECO TRIAL LISTS FAIL: written again for $(ECO_TRIAL_BASE), these differ:$$stale; run make eco-trial-lists"; \
    exit 1; \
  fi

.PHONY: eco-trial-lists eco-trial-lists-check eco-trial-lists-check-bad

eco-trial-lists: $(ECO_TRIAL_WRITTEN)
	mkdir -p $(ECO_TRIAL_HOME)
	cp $(ECO_TRIAL_WRITTEN) $(ECO_TRIAL_HOME)

eco-trial-lists-check: $(ECO_TRIAL_WRITTEN)
	@$(call eco_trial_compare,$(ECO_TRIAL_HOME))
	@echo "ECO TRIAL LISTS PASS: $(ECO_TRIAL_LISTS) in $(ECO_TRIAL_HOME) are those written for $(ECO_TRIAL_BASE)"

# The comparison must also fail on committed lists whose trial lacks its
# last edit
eco-trial-lists-check-bad: $(ECO_TRIAL_WRITTEN)
	@rm -rf $(ECO_TRIAL_OUT)/stale && mkdir -p $(ECO_TRIAL_OUT)/stale
	@cp $(addprefix $(ECO_TRIAL_HOME)/,$(ECO_TRIAL_LISTS)) $(ECO_TRIAL_OUT)/stale
	@sed -i '$$d' $(ECO_TRIAL_OUT)/stale/trial_edits.txt
	@if ( $(call eco_trial_compare,$(ECO_TRIAL_OUT)/stale) ) > $(ECO_TRIAL_OUT)/stale.log 2>&1; then \
	  echo "ECO TRIAL LISTS BAD FAIL: the comparison passed a trial without its last edit"; exit 1; fi
	@grep "^ECO TRIAL LISTS FAIL: .* these differ: $(ECO_TRIAL_OUT)/stale/trial_edits.txt;" $(ECO_TRIAL_OUT)/stale.log \
	  || { cat $(ECO_TRIAL_OUT)/stale.log; echo "ECO TRIAL LISTS BAD FAIL: the comparison failed for another reason"; exit 1; }
	@echo "ECO TRIAL LISTS BAD PASS: the comparison failed on a trial without its last edit"
