# HAND-OFF VIEWS
# Abstract, netlist, parasitics and constraints come from one session on the
# final layout, and each corner's timing model from a session of its own.
# The views read the final database as it stands and never rebuild it, so
# run make gds first.
VIEW_DIR ?= $(BUILD)/views$(if $(VARIANT),_$(VARIANT))
VIEW_DB ?= $(FINAL).odb
VIEW_CORNERS = slow typ fast
VIEW_KIT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_SETTINGS = TYP_LIB_FILES ABSTRACT_TOOL_OPTIONS
export $(VIEW_SETTINGS)

VIEW_LAYOUT_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),.lef .v .func.sdc .shift.sdc \
  $(foreach corner,$(VIEW_KIT_CORNERS),_$(corner).spef))
VIEW_LIB_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_INPUTS = $(VIEW_DB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/abstract_outline.tcl $(FLOW_DIR)/keepout_box.tcl \
  $(SDC_FILE) $(SHIFT_SDC_FILE)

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
views-check: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES) scripts/check_views.tcl $(FLOW_DIR)/keepout_box.tcl views-timing
	VIEW_DIR=$(VIEW_DIR) VIEW_DEF=$(VIEW_DEF) $(PNR) scripts/check_views.tcl \
	  > $(VIEW_DIR)/logs/check.log 2>&1 || { grep "^VIEWS" $(VIEW_DIR)/logs/check.log; exit 1; }
	@grep "^VIEWS" $(VIEW_DIR)/logs/check.log

# The check must also fail on copies of the views with one fault each: an
# obstruction in the keep-out's corner of the die, one on TopMetal2, an OVERLAP
# outline that is a plain rectangle, and a fast model that lost a pin together
# with a cut-off slow SPEF. Each copy links the good views but for its faulty
# files.
VIEW_BAD_DIR = $(VIEW_DIR)/bad
VIEW_FAULTS = corner topmetal2 rectangle files
VIEW_FAULT_SEEN_corner = inside the keep-out on Metal3
VIEW_FAULT_SEEN_topmetal2 = shapes on TopMetal2
VIEW_FAULT_SEEN_rectangle = OVERLAP outline that is not the die less the keep-out
VIEW_FAULT_SEEN_files = _fast.lib pins differ|_slow_1p08V_125C.spef does not read
# West edge of the corner fault's 100 um square, in the awk program's terms
VIEW_FAULT_CORNER_X = $(if $(filter northwest,$(KEEPOUT_CORNER)),0,width - 100)

views-check-bad: PNR_THREADS = 4
views-check-bad: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES) scripts/check_views.tcl $(FLOW_DIR)/keepout_box.tcl views-timing-bad
	@rm -rf $(VIEW_BAD_DIR)
	@for fault in $(VIEW_FAULTS); do \
	  mkdir -p $(VIEW_BAD_DIR)/$$fault/logs; \
	  for file in $(notdir $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES)); do \
	    ln -s $(abspath $(VIEW_DIR))/$$file $(VIEW_BAD_DIR)/$$fault/$$file; \
	  done; \
	done
	@cd $(VIEW_BAD_DIR) && rm corner/$(DESIGN_NAME).lef topmetal2/$(DESIGN_NAME).lef rectangle/$(DESIGN_NAME).lef \
	  files/$(DESIGN_NAME)_fast.lib files/$(DESIGN_NAME)_slow_1p08V_125C.spef
	@awk '/^  SIZE/ {width = $$2; height = $$4; x = $(VIEW_FAULT_CORNER_X)} \
	  /^    LAYER OVERLAP/ {print "    LAYER Metal3 ;"; print "     RECT  " x " " height - 100 " " x + 100 " " height " ;"} \
	  {print}' $(VIEW_DIR)/$(DESIGN_NAME).lef > $(VIEW_BAD_DIR)/corner/$(DESIGN_NAME).lef
	@sed '/^    LAYER OVERLAP/i\    LAYER TopMetal2 ;\n     RECT  5 5 100 100 ;' \
	  $(VIEW_DIR)/$(DESIGN_NAME).lef > $(VIEW_BAD_DIR)/topmetal2/$(DESIGN_NAME).lef
	@awk '/^  SIZE/ {width = $$2; height = $$4} /^ +POLYGON/ {$$0 = "     RECT  0 0 " width " " height " ;"} {print}' \
	  $(VIEW_DIR)/$(DESIGN_NAME).lef > $(VIEW_BAD_DIR)/rectangle/$(DESIGN_NAME).lef
	@sed 's/pin("cmd0_valid")/pin("cmd0_valid_lost")/' $(VIEW_DIR)/$(DESIGN_NAME)_fast.lib > $(VIEW_BAD_DIR)/files/$(DESIGN_NAME)_fast.lib
	@head -c 40000000 $(VIEW_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef > $(VIEW_BAD_DIR)/files/$(DESIGN_NAME)_slow_1p08V_125C.spef
	@$(foreach fault,$(VIEW_FAULTS),echo "fault $(fault):"; \
	  if VIEW_DIR=$(VIEW_BAD_DIR)/$(fault) VIEW_DEF=$(VIEW_DEF) $(PNR) scripts/check_views.tcl \
	    > $(VIEW_BAD_DIR)/$(fault)/logs/check.log 2>&1; then \
	    grep "^VIEWS" $(VIEW_BAD_DIR)/$(fault)/logs/check.log; echo "VIEWS BAD FAIL: the check passed the fault $(fault)"; exit 1; fi; \
	  grep "^VIEWS" $(VIEW_BAD_DIR)/$(fault)/logs/check.log; \
	  for seen in "$(subst |," ",$(VIEW_FAULT_SEEN_$(fault)))"; do \
	    grep -q "$$seen" $(VIEW_BAD_DIR)/$(fault)/logs/check.log \
	      || { echo "VIEWS BAD FAIL: the check missed '$$seen'"; exit 1; }; \
	  done;)
	@echo "VIEWS BAD PASS: the check failed on each of $(VIEW_FAULTS)"

# PORT TIMING
# Each model's port slacks and clock latencies against flat timing of the
# netlist and its SPEF at the same corner, under the functional constraints.
# The integration notes give the tolerance and its reason.
PORT_TIMING_DIR = $(VIEW_DIR)/port_timing
PORT_CORNERS = slow fast
PORT_TOLERANCE = 0.02

# $(call port_timing,CORNER,SIDE,VIEW_DIR,LOG)
port_timing = VIEW_DIR=$(3) PORT_CORNER=$(1) PORT_SIDE=$(2) PORT_TOLERANCE=$(PORT_TOLERANCE) \
  PORT_TABLE=$(PORT_TIMING_DIR)/flat_$(1).txt $(PNR) scripts/check_port_timing.tcl > $(4) 2>&1

views-timing: PNR_THREADS = 4
views-timing: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES) scripts/check_port_timing.tcl
	@mkdir -p $(PORT_TIMING_DIR)
	@$(foreach corner,$(PORT_CORNERS), \
	  $(call port_timing,$(corner),flat,$(VIEW_DIR),$(PORT_TIMING_DIR)/flat_$(corner).log) \
	    || { grep "PORT TIMING" $(PORT_TIMING_DIR)/flat_$(corner).log; tail -n 5 $(PORT_TIMING_DIR)/flat_$(corner).log; exit 1; }; \
	  $(call port_timing,$(corner),model,$(VIEW_DIR),$(PORT_TIMING_DIR)/model_$(corner).log); \
	  status=$$?; grep "PORT TIMING" $(PORT_TIMING_DIR)/model_$(corner).log; \
	  grep -q "^PORT TIMING PASS" $(PORT_TIMING_DIR)/model_$(corner).log && [ $$status -eq 0 ] || exit 1;)

# The comparison must also fail on a fast model written with the slow corner
# loaded, which a copy of the slow model under the fast library's name stands
# for
PORT_BAD_DIR = $(PORT_TIMING_DIR)/bad

views-timing-bad: PNR_THREADS = 4
views-timing-bad: views-timing
	@rm -rf $(PORT_BAD_DIR) && mkdir -p $(PORT_BAD_DIR)
	@sed 's/$(DESIGN_NAME)_slow_1p08V_125C/$(DESIGN_NAME)_fast_1p32V_m40C/' $(VIEW_DIR)/$(DESIGN_NAME)_slow.lib \
	  > $(PORT_BAD_DIR)/$(DESIGN_NAME)_fast.lib
	@if $(call port_timing,fast,model,$(PORT_BAD_DIR),$(PORT_BAD_DIR)/model_fast.log); then \
	  grep "PORT TIMING" $(PORT_BAD_DIR)/model_fast.log; echo "PORT TIMING BAD FAIL: the comparison passed a slow model as the fast one"; exit 1; fi
	@grep "^PORT TIMING FAIL" $(PORT_BAD_DIR)/model_fast.log \
	  || { tail -n 5 $(PORT_BAD_DIR)/model_fast.log; echo "PORT TIMING BAD FAIL: the comparison stopped for another reason"; exit 1; }
	@echo "PORT TIMING BAD PASS: the comparison failed on a slow model as the fast one"

.PHONY: views views-check views-check-bad views-timing views-timing-bad
views: $(VIEW_LAYOUT_FILES) $(VIEW_LIB_FILES)
