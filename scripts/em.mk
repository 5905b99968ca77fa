# ELECTROMIGRATION
# The supply grid's current density from a sign-off run's IR analysis, against
# the kit's limits by layer and via
EM_RUN ?= $(BUILD_DIR)/signoff/make_signoff$(if $(VARIANT),_$(VARIANT))
EM_LAYOUT ?= $(EM_RUN)/layout/final.odb
EM_CURRENTS ?= $(EM_RUN)/ir
EM_POWER ?= $(EM_RUN)/power/instances.tsv
EM_DIR = $(BUILD)/checks/em
EM_REPORT ?= $(EM_DIR)/$(notdir $(EM_RUN)).txt

.PHONY: em-check em-check-bad

em-check:
	@mkdir -p $(dir $(EM_REPORT))
	@openroad -python -no_splash -exit -threads 1 scripts/check_em.py $(EM_LAYOUT) $(EM_CURRENTS) $(EM_POWER) > $(EM_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ORD-' $(EM_REPORT); \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(EM_REPORT))" != "EM PASS" ]; then \
	  grep -q '^EM FAIL$$' $(EM_REPORT) || echo "EM FAIL: the check stopped without a verdict (exit $$status)"; \
	  exit 1; \
	fi

# Copies of the run's currents and power, each with one fault, and the reason
# that the check must give for it. The first segment of VDD, a Metal1 rail,
# is raised to 10 mA, and the first instance, a filler on a rail, to 1 mW.
EM_BAD_DIR = $(EM_DIR)/bad
EM_BAD_CASES = over load unparsed missing
EM_BAD_REASON_over = ^OVER: Metal1 of VDD at
EM_BAD_REASON_load = ^OVER: Metal1 rail of VDD at
EM_BAD_REASON_unparsed = ^FAIL: .*VDD.current.csv:3: unparsed line
EM_BAD_REASON_missing = ^FAIL: VSS: no current file

define em_bad_case
	@echo "fault $(1):"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) em-check EM_LAYOUT=$(EM_LAYOUT) \
	    EM_CURRENTS=$(EM_BAD_DIR)/$(1) EM_POWER=$(EM_BAD_DIR)/$(1)/instances.tsv EM_REPORT=$(EM_BAD_DIR)/$(1).txt \
	    > $(EM_BAD_DIR)/$(1).log 2>&1; then \
	  echo "EM BAD FAIL: the check passed with the fault $(1)"; exit 1; \
	fi
	@grep -E '$(EM_BAD_REASON_$(1))' $(EM_BAD_DIR)/$(1).txt \
	  || { tail -n 5 $(EM_BAD_DIR)/$(1).log; echo "EM BAD FAIL: the fault $(1) failed for another reason"; exit 1; }

endef

em-check-bad:
	@for file in $(EM_CURRENTS)/VDD.current.csv $(EM_CURRENTS)/VSS.current.csv $(EM_CURRENTS)/VDD.voltage.csv $(EM_POWER); do \
	  test -f $$file || { echo "EM BAD FAIL: no $$file"; exit 1; }; \
	done
	@rm -rf $(EM_BAD_DIR)
	@for fault in $(EM_BAD_CASES); do \
	  mkdir -p $(EM_BAD_DIR)/$$fault; \
	  cp $(EM_CURRENTS)/VDD.current.csv $(EM_CURRENTS)/VSS.current.csv $(EM_CURRENTS)/VDD.voltage.csv $(EM_POWER) \
	    $(EM_BAD_DIR)/$$fault/; \
	done
	@awk -F, -v OFS=, 'NR == 2 && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.000e-02" } { print }' \
	  $(EM_CURRENTS)/VDD.current.csv > $(EM_BAD_DIR)/over/VDD.current.csv
	@awk -F '\t' -v OFS='\t' 'NR == 2 { $$6 = "1.0e-3" } { print }' $(EM_POWER) > $(EM_BAD_DIR)/load/instances.tsv
	@awk -F, -v OFS=, 'NR == 3 { NF = 4 } { print }' $(EM_CURRENTS)/VDD.current.csv > $(EM_BAD_DIR)/unparsed/VDD.current.csv
	@rm $(EM_BAD_DIR)/missing/VSS.current.csv
	$(foreach fault,$(EM_BAD_CASES),$(call em_bad_case,$(fault)))
	@echo "EM BAD PASS: the check failed on each of $(EM_BAD_CASES)"
