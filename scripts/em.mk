# ELECTROMIGRATION
# The supply grid's current density from a sign-off run's IR analysis, against
# the kit's limits by layer and via
EM_RUN ?= $(BUILD_DIR)/signoff/make_signoff
EM_LAYOUT ?= $(EM_RUN)/layout/final.odb
EM_CURRENTS ?= $(EM_RUN)/ir
EM_DIR = $(BUILD_DIR)/checks/em
EM_REPORT ?= $(EM_DIR)/$(notdir $(EM_RUN)).txt

.PHONY: em-check em-check-bad

em-check:
	@mkdir -p $(dir $(EM_REPORT))
	@openroad -python -no_splash -exit -threads 1 scripts/check_em.py $(EM_LAYOUT) $(EM_CURRENTS) > $(EM_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ORD-' $(EM_REPORT); \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(EM_REPORT))" != "EM PASS" ]; then \
	  grep -q '^EM FAIL$$' $(EM_REPORT) || echo "EM FAIL: the check stopped without a verdict (exit $$status)"; \
	  exit 1; \
	fi

# Copies of the run's currents, each with one fault, and the reason that the
# check must give for it. The first segment of VDD, a Metal1 rail, is raised
# to 10 mA, over the limit of any rail.
EM_BAD_DIR = $(EM_DIR)/bad
EM_BAD_CASES = over unparsed missing
EM_BAD_REASON_over = ^OVER: Metal1 of VDD at
EM_BAD_REASON_unparsed = ^FAIL: .*VDD.current.csv:3: unparsed line
EM_BAD_REASON_missing = ^FAIL: VSS: no current file

define em_bad_case
	@echo "fault $(1):"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) em-check EM_LAYOUT=$(EM_LAYOUT) \
	    EM_CURRENTS=$(EM_BAD_DIR)/$(1) EM_REPORT=$(EM_BAD_DIR)/$(1).txt > $(EM_BAD_DIR)/$(1).log 2>&1; then \
	  echo "EM BAD FAIL: the check passed with the fault $(1)"; exit 1; \
	fi
	@grep -E '$(EM_BAD_REASON_$(1))' $(EM_BAD_DIR)/$(1).txt \
	  || { tail -n 5 $(EM_BAD_DIR)/$(1).log; echo "EM BAD FAIL: the fault $(1) failed for another reason"; exit 1; }

endef

em-check-bad:
	@test -f $(EM_CURRENTS)/VDD.current.csv -a -f $(EM_CURRENTS)/VSS.current.csv \
	  || { echo "EM BAD FAIL: no currents in $(EM_CURRENTS)"; exit 1; }
	@rm -rf $(EM_BAD_DIR)
	@mkdir -p $(addprefix $(EM_BAD_DIR)/,$(EM_BAD_CASES))
	@awk -F, -v OFS=, 'NR == 2 && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.000e-02" } { print }' \
	  $(EM_CURRENTS)/VDD.current.csv > $(EM_BAD_DIR)/over/VDD.current.csv
	@awk -F, -v OFS=, 'NR == 3 { NF = 4 } { print }' $(EM_CURRENTS)/VDD.current.csv > $(EM_BAD_DIR)/unparsed/VDD.current.csv
	@cp $(EM_CURRENTS)/VSS.current.csv $(EM_BAD_DIR)/over/
	@cp $(EM_CURRENTS)/VSS.current.csv $(EM_BAD_DIR)/unparsed/
	@cp $(EM_CURRENTS)/VDD.current.csv $(EM_BAD_DIR)/missing/
	$(foreach fault,$(EM_BAD_CASES),$(call em_bad_case,$(fault)))
	@echo "EM BAD PASS: the check failed on each of $(EM_BAD_CASES)"
