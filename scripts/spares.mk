# SPARE CELLS
# Groups, places, reach, ties and clock of the spare cells in a placed or
# routed DEF, held to the SPARE_* settings of the layout
SPARE_LAYOUT ?= $(LAYOUT_DIR)/$(DESIGN_NAME).def
SPARE_DIR = $(CHECKS_DIR)/spares
SPARE_REPORT ?= $(SPARE_DIR)/$(notdir $(basename $(SPARE_LAYOUT)))$(SPARE_REPORT_EDITS).txt
SPARE_REPORT_EDITS = $(if $(SPARE_EDITS),_$(notdir $(basename $(SPARE_EDITS))))

# The edit list of a metal-only ECO on SPARE_LAYOUT, whose spares are then
# held to it
SPARE_EDITS ?=

export SPARE_CHECK_REACH SPARE_EDITS

SPARE_PLAN_ENV = SPARE_CELLS='$(SPARE_CELLS)' SPARE_ALONE_SHARE=$(SPARE_ALONE_SHARE)

.PHONY: spare-check spare-check-bad

spare-check:
	@mkdir -p $(dir $(SPARE_REPORT))
	@start=$$(date +%s); \
	$(SPARE_PLAN_ENV) openroad -python -exit -threads 1 scripts/check_spares.py "$(SPARE_LAYOUT)" > $(SPARE_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[|^(OpenROAD|Features|This program|Components|$$)' $(SPARE_REPORT); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SPARE_REPORT) | grep -q '^SPARE CHECK PASS'; then \
	  tail -n 1 $(SPARE_REPORT) | grep -q '^SPARE CHECK FAIL' \
	    || echo "SPARE CHECK FAIL: the check stopped without a verdict (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "spare check: $$(( $$(date +%s) - start )) s"

# Copies of the layout, each with one fault near the loop engine's register
# file (the channel fault takes the group nearest the first sum bank
# instead), and the failure that the check must report for it. The group
# fault deletes every group in reach of one register, and the alone fault
# deletes groups that are usable alone until too few are left. The
# placeholder @ stands for the pin, cell or group that the fault spoilt. With
# SPARE_EDITS, the layout carries that list and every copy is checked
# against it.
SPARE_BAD_DIR = $(SPARE_DIR)/bad
SPARE_FAULTS = bare group input output cross clock channel alone

# Faults of a metal-only ECO: one listed spare pin moved to another net, one
# more spare of the list's group wired in, and a further list whose groups
# leave a register out of reach. The check writes both lists for the layout:
# a trial that wires the inverter of the group nearest the register file,
# and a reach list that takes the buffer of every group in reach of one of
# its registers. The first two faults take the trial, whose connections are
# made on the copy, where SPARE_EDITS is not given.
SPARE_EDIT_FAULTS = wrong unlisted reach
SPARE_TRIAL_EDITS = $(SPARE_BAD_DIR)/trial_edits.txt
SPARE_REACH_EDITS = $(SPARE_BAD_DIR)/reach_list.txt
SPARE_FAULT_EDITS = $(or $(SPARE_EDITS),$(SPARE_TRIAL_EDITS))
SPARE_INJECT_wrong = SPARE_EDITS=$(SPARE_FAULT_EDITS) SPARE_APPLY=$(if $(SPARE_EDITS),,$(SPARE_TRIAL_EDITS))
SPARE_INJECT_unlisted = $(SPARE_INJECT_wrong)
SPARE_INJECT_reach = SPARE_EDITS=$(SPARE_REACH_EDITS) SPARE_APPLY=$(SPARE_REACH_EDITS)
SPARE_INJECT_alone = SPARE_ALONE_SHARE=$(SPARE_ALONE_SHARE)
SPARE_CHECK_EDITS_wrong = $(SPARE_FAULT_EDITS)
SPARE_CHECK_EDITS_unlisted = $(SPARE_FAULT_EDITS)
SPARE_CHECK_EDITS_reach = $(SPARE_BAD_DIR)/reach_edits.txt
$(foreach fault,$(SPARE_FAULTS),$(eval SPARE_CHECK_EDITS_$(fault) = $(SPARE_EDITS)))

SPARE_BAD_REASON_bare = ^FAIL: the layout has no spare groups
SPARE_BAD_REASON_group = ^FAIL: register .* has no whole group within
SPARE_BAD_REASON_input = ^FAIL: input @ is on .*, not a tie net of group
SPARE_BAD_REASON_output = ^FAIL: output @ is not open
SPARE_BAD_REASON_cross = ^FAIL: tie net .* loads @, outside group
SPARE_BAD_REASON_clock = ^FAIL: clock @ is on .*, not the core clock port
SPARE_BAD_REASON_channel = ^FAIL: @ lies .* um from .*, within
SPARE_BAD_REASON_wrong = ^FAIL: @ is on .*, but the edit list puts it on
SPARE_BAD_REASON_unlisted = ^FAIL: input .* not a tie net of group [0-9]+, and the edit list does not use @
SPARE_BAD_REASON_reach = ^FAIL: register .* has no whole group within .* after the edits \(spare_[0-9]+ at
SPARE_BAD_REASON_alone = ^FAIL: [0-9]+ of [0-9]+ groups usable alone, .* under the
SPARE_BAD_REASON_absent = ^FAIL: check stopped: .*no layout
SPARE_BAD_REASON_unset = ^SPARE CHECK FAIL: settings missing from the environment: .*SPARE_CHECK_REACH
SPARE_BAD_REASON_budget = ^FAIL: the spares take .* over the limit of
SPARE_BAD_REASON_no_list = ^FAIL: edit list .* does not exist
SPARE_BAD_REASON_unparsed = ^FAIL: edit list .* line [0-9]+:

# Arguments: case, layout, reason, edit list, further settings
define spare_bad_run
	@echo "case $(1):"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check SPARE_LAYOUT=$(2) \
	    SPARE_REPORT=$(SPARE_BAD_DIR)/$(1).txt SPARE_EDITS=$(4) $(5) \
	    > $(SPARE_BAD_DIR)/$(1).log 2>&1; then \
	  echo "SPARE CHECK BAD FAIL: the check passed the case $(1)"; exit 1; \
	fi
	@subject=$$(sed -n 's/^fault [a-z]*: \([^ ]*\) .*/\1/p' $(SPARE_BAD_DIR)/$(1).inject.log 2>/dev/null); \
	reason="$$(echo '$(3)' | sed "s|@|$$subject|")"; \
	grep -m 3 -E "$$reason" $(SPARE_BAD_DIR)/$(1).log \
	  || { tail -n 5 $(SPARE_BAD_DIR)/$(1).log; echo "SPARE CHECK BAD FAIL: the case $(1) failed for another reason"; exit 1; }

endef

define spare_bad_fault
	@LOOP_REGISTERS='$(LOOP_REGISTERS)' $(SPARE_PLAN_ENV) $(SPARE_INJECT_$(1)) openroad -python -exit -threads 1 \
	  scripts/check_spares.py --inject $(1) "$(SPARE_LAYOUT)" $(SPARE_BAD_DIR)/$(1).def > $(SPARE_BAD_DIR)/$(1).inject.log 2>&1 \
	  || { tail -n 20 $(SPARE_BAD_DIR)/$(1).inject.log; exit 1; }
	@grep "^fault $(1): " $(SPARE_BAD_DIR)/$(1).inject.log || { echo "SPARE CHECK BAD FAIL: no fault $(1) written"; exit 1; }
	$(call spare_bad_run,$(1),$(SPARE_BAD_DIR)/$(1).def,$(SPARE_BAD_REASON_$(1)),$(SPARE_CHECK_EDITS_$(1)),$(SPARE_CHECK_SETTINGS_$(1)))
endef

# Arguments: list, file
define spare_bad_list
	@LOOP_REGISTERS='$(LOOP_REGISTERS)' $(SPARE_PLAN_ENV) openroad -python -exit -threads 1 scripts/check_spares.py \
	  --edits $(1) "$(SPARE_LAYOUT)" $(2) > $(SPARE_BAD_DIR)/$(1)_list.log 2>&1 \
	  || { tail -n 20 $(SPARE_BAD_DIR)/$(1)_list.log; exit 1; }
	@grep "^edits $(1): " $(SPARE_BAD_DIR)/$(1)_list.log

endef

spare-check-bad:
	@test -f "$(SPARE_LAYOUT)" || { echo "SPARE CHECK BAD FAIL: no layout '$(SPARE_LAYOUT)'"; exit 1; }
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	$(call spare_bad_list,trial,$(SPARE_TRIAL_EDITS))
	$(call spare_bad_list,reach,$(SPARE_REACH_EDITS))
	@cat $(SPARE_EDITS) $(SPARE_REACH_EDITS) > $(SPARE_CHECK_EDITS_reach)
	$(foreach fault,$(SPARE_FAULTS) $(SPARE_EDIT_FAULTS),$(call spare_bad_fault,$(fault)))
	$(call spare_bad_run,absent,$(SPARE_BAD_DIR)/absent.def,$(SPARE_BAD_REASON_absent),$(SPARE_EDITS))
	$(call spare_bad_run,unset,$(SPARE_LAYOUT),$(SPARE_BAD_REASON_unset),$(SPARE_EDITS),SPARE_CHECK_REACH=)
	$(call spare_bad_run,budget,$(SPARE_LAYOUT),$(SPARE_BAD_REASON_budget),$(SPARE_EDITS),SPARE_AREA_SHARE=0.5)
	$(call spare_bad_run,no_list,$(SPARE_LAYOUT),$(SPARE_BAD_REASON_no_list),$(SPARE_BAD_DIR)/no_such_edits.txt)
	$(call spare_bad_run,unparsed,$(SPARE_LAYOUT),$(SPARE_BAD_REASON_unparsed),$(ECO_TRIAL_HOME)/bad_edits.txt)
	@echo "SPARE CHECK BAD PASS: the check failed on each of $(SPARE_FAULTS) $(SPARE_EDIT_FAULTS), a missing layout," \
	  "a missing setting, a budget below the spares' share, a missing edit list and one it cannot parse" \
	  "$(if $(SPARE_EDITS),with the list $(SPARE_EDITS))"
