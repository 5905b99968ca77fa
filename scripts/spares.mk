# SPARE CELLS
# Groups, places, reach, ties and clock of the spare cells in a placed or
# routed DEF, held to the SPARE_* settings of the layout
SPARE_LAYOUT ?= $(LAYOUT_DIR)/$(DESIGN_NAME).def
SPARE_DIR = $(CHECKS_DIR)/spares
SPARE_REPORT ?= $(SPARE_DIR)/$(notdir $(basename $(SPARE_LAYOUT))).txt

export SPARE_CHECK_REACH

.PHONY: spare-check spare-check-bad

spare-check:
	@mkdir -p $(dir $(SPARE_REPORT))
	@start=$$(date +%s); \
	openroad -python -exit -threads 1 scripts/check_spares.py "$(SPARE_LAYOUT)" > $(SPARE_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[|^(OpenROAD|Features|This program|Components|$$)' $(SPARE_REPORT); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SPARE_REPORT) | grep -q '^SPARE CHECK PASS'; then \
	  tail -n 1 $(SPARE_REPORT) | grep -q '^SPARE CHECK FAIL' \
	    || echo "SPARE CHECK FAIL: the check stopped without a verdict (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "spare check: $$(( $$(date +%s) - start )) s"

# Copies of the layout, each with one fault in the group nearest the loop
# engine's register file (the channel fault takes the group nearest the first
# sum bank instead), and the failure that the check must report for it. The
# placeholder @ stands for the pin or cell that the fault spoilt.
SPARE_BAD_DIR = $(SPARE_DIR)/bad
SPARE_FAULTS = bare group input output cross clock channel
SPARE_BAD_REASON_bare = ^FAIL: the layout has no spare groups
SPARE_BAD_REASON_group = ^FAIL: register .* has no whole group within
SPARE_BAD_REASON_input = ^FAIL: input @ is on .*, not a tie net of group
SPARE_BAD_REASON_output = ^FAIL: output @ is not open
SPARE_BAD_REASON_cross = ^FAIL: tie net .* loads @, outside group
SPARE_BAD_REASON_clock = ^FAIL: clock @ is on .*, not the core clock port
SPARE_BAD_REASON_channel = ^FAIL: @ lies .* um from .*, within
SPARE_BAD_REASON_absent = ^FAIL: check stopped: .*no layout
SPARE_BAD_REASON_unset = ^SPARE CHECK FAIL: settings missing from the environment: .*SPARE_CHECK_REACH

# Arguments: case, layout, reason, further settings
define spare_bad_run
	@echo "case $(1):"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check SPARE_LAYOUT=$(2) \
	    SPARE_REPORT=$(SPARE_BAD_DIR)/$(1).txt $(4) > $(SPARE_BAD_DIR)/$(1).log 2>&1; then \
	  echo "SPARE CHECK BAD FAIL: the check passed the case $(1)"; exit 1; \
	fi
	@subject=$$(sed -n 's/^fault [a-z]*: \([^ ]*\) .*/\1/p' $(SPARE_BAD_DIR)/$(1).inject.log 2>/dev/null); \
	reason="$$(echo '$(3)' | sed "s|@|$$subject|")"; \
	grep -m 3 -E "$$reason" $(SPARE_BAD_DIR)/$(1).log \
	  || { tail -n 5 $(SPARE_BAD_DIR)/$(1).log; echo "SPARE CHECK BAD FAIL: the case $(1) failed for another reason"; exit 1; }

endef

define spare_bad_fault
	@LOOP_REGISTERS='$(LOOP_REGISTERS)' openroad -python -exit -threads 1 scripts/check_spares.py --inject $(1) "$(SPARE_LAYOUT)" $(SPARE_BAD_DIR)/$(1).def \
	  > $(SPARE_BAD_DIR)/$(1).inject.log 2>&1 || { tail -n 20 $(SPARE_BAD_DIR)/$(1).inject.log; exit 1; }
	@grep "^fault $(1): " $(SPARE_BAD_DIR)/$(1).inject.log || { echo "SPARE CHECK BAD FAIL: no fault $(1) written"; exit 1; }
	$(call spare_bad_run,$(1),$(SPARE_BAD_DIR)/$(1).def,$(SPARE_BAD_REASON_$(1)))
endef

spare-check-bad:
	@test -f "$(SPARE_LAYOUT)" || { echo "SPARE CHECK BAD FAIL: no layout '$(SPARE_LAYOUT)'"; exit 1; }
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	$(foreach fault,$(SPARE_FAULTS),$(call spare_bad_fault,$(fault)))
	$(call spare_bad_run,absent,$(SPARE_BAD_DIR)/absent.def,$(SPARE_BAD_REASON_absent))
	$(call spare_bad_run,unset,$(SPARE_LAYOUT),$(SPARE_BAD_REASON_unset),SPARE_CHECK_REACH=)
	@echo "SPARE CHECK BAD PASS: the check failed on each of $(SPARE_FAULTS), a missing layout and a missing setting"
