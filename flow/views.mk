# HAND-OFF VIEWS
# Abstract, netlist, parasitics and constraints come from one session on the
# final layout, and each corner's timing model from a session of its own.
# The views read the final database as it stands and never rebuild it, so
# run make gds first.
VIEW_DIR ?= $(BUILD)/views
VIEW_DB ?= $(FINAL).odb
VIEW_CORNERS = slow typ fast
VIEW_KIT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
ABSTRACT_EDGE_DETAIL = 5
VIEW_SETTINGS = TYP_LIB_FILES ABSTRACT_EDGE_DETAIL
export $(VIEW_SETTINGS)

VIEW_LAYOUT_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),.lef .v .func.sdc .shift.sdc \
  $(foreach corner,$(VIEW_KIT_CORNERS),_$(corner).spef))
VIEW_LIB_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_INPUTS = $(VIEW_DB) $(FLOW_DIR)/views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

$(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES): PNR_THREADS = 4

$(VIEW_LAYOUT_FILES) &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)/logs
	@echo "views: layout"
	@start=$$(date +%s); \
	VIEW_PART=layout VIEW_DIR=$(VIEW_DIR) INPUT_DB=$(VIEW_DB) $(PNR) $(FLOW_DIR)/views.tcl \
	  > $(VIEW_DIR)/logs/layout.log 2>&1 || { tail -n 30 $(VIEW_DIR)/logs/layout.log; rm -f $(VIEW_LAYOUT_FILES); exit 1; }; \
	echo "layout $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/logs/times.txt

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_LAYOUT_FILES) $(VIEW_INPUTS)
	@echo "views: $* timing model"
	@start=$$(date +%s); \
	VIEW_PART=$* VIEW_DIR=$(VIEW_DIR) INPUT_DB=$(VIEW_DB) $(PNR) $(FLOW_DIR)/views.tcl \
	  > $(VIEW_DIR)/logs/timing_$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/logs/timing_$*.log; rm -f $@; exit 1; }; \
	echo "timing_$* $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/logs/times.txt

# VIEW CHECK
# Every view is read back in a fresh session and held against the final DEF
VIEW_DEF ?= $(FINAL).def

views-check: PNR_THREADS = 4
views-check: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES) scripts/check_views.tcl
	VIEW_DIR=$(VIEW_DIR) VIEW_DEF=$(VIEW_DEF) $(PNR) scripts/check_views.tcl \
	  > $(VIEW_DIR)/logs/check.log 2>&1 || { grep "^VIEWS" $(VIEW_DIR)/logs/check.log; exit 1; }
	@grep "^VIEWS" $(VIEW_DIR)/logs/check.log

# The check must also fail on a copy of the views with an abstract that
# leaves TopMetal2 open over the keep-out, a fast model that lost a pin and
# a cut-off slow SPEF
VIEW_BAD_DIR = $(VIEW_DIR)/bad

views-check-bad: PNR_THREADS = 4
views-check-bad: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES) scripts/check_views.tcl
	@rm -rf $(VIEW_BAD_DIR) && mkdir -p $(VIEW_BAD_DIR)/logs
	@for file in $(notdir $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES)); do ln -s $(abspath $(VIEW_DIR))/$$file $(VIEW_BAD_DIR)/$$file; done
	@rm $(VIEW_BAD_DIR)/$(DESIGN_NAME).lef $(VIEW_BAD_DIR)/$(DESIGN_NAME)_fast.lib $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef
	@sed '/^  OBS/,/^  END/{/LAYER TopMetal2/,/RECT/d}' $(VIEW_DIR)/$(DESIGN_NAME).lef > $(VIEW_BAD_DIR)/$(DESIGN_NAME).lef
	@sed 's/pin("cmd0_valid")/pin("cmd0_valid_lost")/' $(VIEW_DIR)/$(DESIGN_NAME)_fast.lib > $(VIEW_BAD_DIR)/$(DESIGN_NAME)_fast.lib
	@head -c 40000000 $(VIEW_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef > $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef
	@if VIEW_DIR=$(VIEW_BAD_DIR) VIEW_DEF=$(VIEW_DEF) $(PNR) scripts/check_views.tcl > $(VIEW_BAD_DIR)/logs/check.log 2>&1; then \
	  grep "^VIEWS" $(VIEW_BAD_DIR)/logs/check.log; echo "VIEWS BAD FAIL: the check passed the faulty views"; exit 1; fi
	@grep "^VIEWS" $(VIEW_BAD_DIR)/logs/check.log
	@grep -q "open on TopMetal2" $(VIEW_BAD_DIR)/logs/check.log && grep -q "_fast.lib pins differ" $(VIEW_BAD_DIR)/logs/check.log \
	  && grep -q "_slow_1p08V_125C.spef does not read" $(VIEW_BAD_DIR)/logs/check.log \
	  || { echo "VIEWS BAD FAIL: a fault went unseen"; exit 1; }
	@echo "VIEWS BAD PASS: the check failed on each fault"

.PHONY: views views-check views-check-bad
views: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES)
