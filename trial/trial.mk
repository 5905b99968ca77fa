# INTEGRATION TRIAL
# A stand-in chip top that reads the hand-off views and the kit's cells
# alone. It is run by hand and is no part of CI.
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_VIEW_DIR ?= $(VIEW_DIR)
TRIAL_MACRO_LEF = $(TRIAL_VIEW_DIR)/$(DESIGN_NAME).lef
TRIAL_MACRO_SLOW_LIB = $(TRIAL_VIEW_DIR)/$(DESIGN_NAME)_slow.lib
TRIAL_MACRO_FAST_LIB = $(TRIAL_VIEW_DIR)/$(DESIGN_NAME)_fast.lib
TRIAL_CELL_SLOW_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TRIAL_CELL_FAST_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TRIAL_NETLIST = $(TRIAL_DIR)/chip_top.v

# DIE AND PLACEMENT
TRIAL_MARGIN = 120
TRIAL_CORE_MARGIN = 10
TRIAL_HALO = 5
TRIAL_DENSITY = 0.6

# TIMING
# ideal, or propagated for the faulty chip of integration-trial-bad
TRIAL_CLOCKS ?= ideal

# POWER GRID
# TopMetal2 straps as the integration notes assume them
TRIAL_STRAP_PITCH = 100
TRIAL_STRAP_OFFSET = 25
TRIAL_STRAP_WIDTH = 5
TRIAL_TM1_PITCH = 50.4
TRIAL_TM1_WIDTH = 2.2
TRIAL_RAIL_WIDTH = 0.44

TRIAL_SETTINGS = TRIAL_DIR TRIAL_MACRO_LEF TRIAL_MACRO_SLOW_LIB TRIAL_MACRO_FAST_LIB TRIAL_CELL_SLOW_LIB \
  TRIAL_CELL_FAST_LIB TRIAL_NETLIST TRIAL_MARGIN TRIAL_CORE_MARGIN TRIAL_HALO TRIAL_DENSITY TRIAL_STRAP_PITCH \
  TRIAL_STRAP_OFFSET TRIAL_STRAP_WIDTH TRIAL_TM1_PITCH TRIAL_TM1_WIDTH TRIAL_RAIL_WIDTH TRIAL_CLOCKS WIRING_CHECK
export $(TRIAL_SETTINGS)

$(TRIAL_NETLIST): $(TRIAL_MACRO_LEF) $(TRIAL_MACRO_SLOW_LIB) trial/chip_top.py
	@mkdir -p $(TRIAL_DIR)
	python3 trial/chip_top.py $(TRIAL_MACRO_LEF) $(TRIAL_MACRO_SLOW_LIB) $@

$(TRIAL_DIR)/chip.odb: PNR_THREADS = 4
$(TRIAL_DIR)/chip.odb: $(TRIAL_NETLIST) trial/chip.tcl $(WIRING_CHECK)
	@echo "trial: floorplan, power grid, placement and routing"
	@rm -f $(TRIAL_DIR)/routing.txt
	@start=$$(date +%s); \
	$(PNR) trial/chip.tcl > $(TRIAL_DIR)/chip.log 2>&1; \
	status=$$?; \
	echo "chip $$(( $$(date +%s) - start )) s" > $(TRIAL_DIR)/times.txt; \
	cat $(TRIAL_DIR)/routing.txt 2>/dev/null; \
	[ $$status -eq 0 ] || { tail -n 5 $(TRIAL_DIR)/chip.log; rm -f $@; echo "TRIAL FAIL: routing"; exit 1; }

$(TRIAL_DIR)/timing_%.txt: PNR_THREADS = 4
$(TRIAL_DIR)/timing_%.txt: $(TRIAL_DIR)/chip.odb $(TRIAL_MACRO_SLOW_LIB) $(TRIAL_MACRO_FAST_LIB) trial/chip_timing.tcl
	@echo "trial: $* timing"
	@rm -f $@
	@start=$$(date +%s); \
	TRIAL_CORNER=$* $(PNR) trial/chip_timing.tcl > $(TRIAL_DIR)/timing_$*.log 2>&1; \
	status=$$?; \
	echo "timing_$* $$(( $$(date +%s) - start )) s" >> $(TRIAL_DIR)/times.txt; \
	grep "^TRIAL" $(TRIAL_DIR)/timing_$*.log; \
	grep -q "^TRIAL PASS" $(TRIAL_DIR)/timing_$*.log && [ $$status -eq 0 ] \
	  || { tail -n 5 $(TRIAL_DIR)/timing_$*.log; mv -f $@ $@.failed 2>/dev/null; exit 1; }

.PHONY: integration-trial
integration-trial: $(TRIAL_DIR)/timing_slow.txt $(TRIAL_DIR)/timing_fast.txt
	@cat $(TRIAL_DIR)/routing.txt $^
	@cat $(TRIAL_DIR)/times.txt
	@echo "TRIAL PASS: routed clean and every port within its budget at both corners"

# The trial must also fail on a chip whose router reaches pins only through
# the macro's obstructions, made by moving the east pins 10 um inside in a
# copy of the abstract, and on one whose flops take their clock straight
# from the macro's clock net, as propagated clocks show it
TRIAL_BAD_DIR = $(TRIAL_DIR)/bad
TRIAL_BAD_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) integration-trial

integration-trial-bad: $(TRIAL_MACRO_LEF) $(TRIAL_MACRO_SLOW_LIB) $(TRIAL_MACRO_FAST_LIB)
	@rm -rf $(TRIAL_BAD_DIR) && mkdir -p $(TRIAL_BAD_DIR)/pins/views
	@awk '/^  SIZE/ {width = $$2} /^  PIN / {pin = $$2} /^  END / {pin = ""} \
	  pin != "" && pin != "VDD" && pin != "VSS" && $$1 == "RECT" && $$4 == width {$$2 -= 10; $$4 -= 10; $$0 = "        " $$0} \
	  {print}' $(TRIAL_MACRO_LEF) > $(TRIAL_BAD_DIR)/pins/views/$(notdir $(TRIAL_MACRO_LEF))
	@ln -s $(abspath $(TRIAL_MACRO_SLOW_LIB) $(TRIAL_MACRO_FAST_LIB)) $(TRIAL_BAD_DIR)/pins/views/
	@echo "fault pins:"
	@if $(TRIAL_BAD_MAKE) TRIAL_DIR=$(TRIAL_BAD_DIR)/pins TRIAL_VIEW_DIR=$(TRIAL_BAD_DIR)/pins/views \
	  > $(TRIAL_BAD_DIR)/pins.log 2>&1; then \
	  echo "TRIAL BAD FAIL: the trial passed with pins inside the obstructions"; exit 1; fi
	@grep "pins reached only through" $(TRIAL_BAD_DIR)/pins/routing.txt | grep -v ": 0$$" \
	  || { tail -n 5 $(TRIAL_BAD_DIR)/pins.log; echo "TRIAL BAD FAIL: the trial failed for another reason"; exit 1; }
	@echo "fault clocks:"
	@if $(TRIAL_BAD_MAKE) TRIAL_DIR=$(TRIAL_BAD_DIR)/clocks TRIAL_CLOCKS=propagated > $(TRIAL_BAD_DIR)/clocks.log 2>&1; then \
	  echo "TRIAL BAD FAIL: the trial passed with the flops clocked from the macro's clock net"; exit 1; fi
	@grep -m 1 "^TRIAL FAIL" $(TRIAL_BAD_DIR)/clocks.log && grep -m 3 "misses timing" $(TRIAL_BAD_DIR)/clocks.log \
	  || { tail -n 5 $(TRIAL_BAD_DIR)/clocks.log; echo "TRIAL BAD FAIL: the trial failed for another reason"; exit 1; }
	@echo "TRIAL BAD PASS: the trial failed on each of pins and clocks"

.PHONY: integration-trial-bad
