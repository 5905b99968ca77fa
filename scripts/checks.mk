CHECKS_DIR = $(BUILD)/checks$(if $(VARIANT),_$(VARIANT))

# The layout file of this kind that was written last
newest_layout = $(firstword $(shell ls -t $(RELEASE_LAYOUT_DIR)/*.$(1) 2>/dev/null))

.PHONY: checks checks-bad scan-shift scan-shift-bad reset-x reset-x-bad layout-figures layout-figures-bad \
  mac-writes mac-writes-bad

checks: scan-shift reset-x layout-figures mac-writes
checks-bad: scan-shift-bad reset-x-bad layout-figures-bad mac-writes-bad

# MAC WRITE TARGETS
# The microcode's MAC operations never write REG_S2 of either chain. This
# stands in for the sign-off's mutant proof of the register file's MAC write
# data into entry 30, which does not always finish within its time limit.
mac-writes:
	@python3 scripts/check_mac_writes.py

mac-writes-bad:
	@python3 scripts/check_mac_writes.py --bad

# CELL MODELS
# Standard cells from the slow Liberty, whose flip-flops and latches become
# plain always blocks. The Liberty leaves the clock gates out, so
# scripts/clock_gate_model.v stands in for sg13g2_slgcp_1. The SRAMs are stubs
# with their outputs at 0, which no shifted bit passes through.
CHECK_MODELS = $(CHECKS_DIR)/models/cells.v

$(CHECK_MODELS): $(SLOW_LIB_FILES) scripts/checks.mk
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@yosys -q -l $(@D)/models.log -p "read_liberty -ignore_miss_func $(firstword $(SLOW_LIB_FILES)); \
	  read_liberty -lib $(wordlist 2,$(words $(SLOW_LIB_FILES)),$(SLOW_LIB_FILES)); \
	  setattr -mod -unset blackbox =RM_*; setundef -undriven -zero RM_*; write_verilog -noattr $@.new"
	@mv $@.new $@

# SCAN SHIFT
# Every chain is flushed at once on the layout's netlist. SCAN_LAYOUT may be
# an .odb, a DEF or a netlist. SCAN_FAULT (open, skip, invert or swap) breaks
# one chain in a copy of the netlist first.
SCAN_LAYOUT ?= $(call newest_layout,odb)
SCAN_FAULTS = open skip invert swap
SCAN_RUN = $(CHECKS_DIR)/scan_shift/$(basename $(notdir $(SCAN_LAYOUT)))$(if $(SCAN_FAULT),_$(SCAN_FAULT))

scan-shift: $(CHECK_MODELS)
	@test -f "$(SCAN_LAYOUT)" || { echo "SCAN SHIFT FAIL: no layout '$(SCAN_LAYOUT)'"; exit 1; }
	@mkdir -p $(SCAN_RUN)
	@rm -f $(SCAN_RUN)/simulation.log
	@start=$$(date +%s); \
	case "$(SCAN_LAYOUT)" in \
	  *.v) cp $(SCAN_LAYOUT) $(SCAN_RUN)/layout.v ;; \
	  *) SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_NETLIST=$(SCAN_RUN)/layout.v \
	       $(PNR) scripts/scan_shift.tcl > $(SCAN_RUN)/netlist.log 2>&1 \
	       || { tail -n 20 $(SCAN_RUN)/netlist.log; echo "SCAN SHIFT FAIL: no netlist from $(SCAN_LAYOUT)"; exit 1; } ;; \
	esac; \
	python3 scripts/scan_shift.py $(SCAN_RUN)/layout.v --out $(SCAN_RUN)/netlist.v --args $(SCAN_RUN)/plusargs.f \
	  $(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) || exit 1; \
	$(SIM_RUN) scan_shift_tb -f $(SCAN_RUN)/plusargs.f scripts/scan_shift.sv $(SCAN_RUN)/netlist.v \
	  $(CHECK_MODELS) scripts/clock_gate_model.v > $(SCAN_RUN)/simulation.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|chains|SCAN SHIFT)' $(SCAN_RUN)/simulation.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_RUN)/simulation.log; then \
	  grep -q '^SCAN SHIFT FAIL' $(SCAN_RUN)/simulation.log \
	    || { tail -n 20 $(SCAN_RUN)/simulation.log; echo "SCAN SHIFT FAIL: the simulator exited with $$status"; }; \
	  exit 1; \
	fi; \
	echo "scan shift: $$(( $$(date +%s) - start )) s"

# Each fault must fail in the simulation, not before it
scan-shift-bad:
	@for fault in $(SCAN_FAULTS); do \
	  echo "fault $$fault:"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_FAULT=$$fault; then \
	    echo "SCAN SHIFT BAD FAIL: the check passed with the fault $$fault"; exit 1; \
	  fi; \
	  grep -q '^SCAN SHIFT FAIL' $(SCAN_RUN)_$$fault/simulation.log \
	    || { echo "SCAN SHIFT BAD FAIL: the fault $$fault stopped the check before its simulation"; exit 1; }; \
	done; \
	echo "SCAN SHIFT BAD PASS: the check failed on each of $(SCAN_FAULTS)"

# RESET X
# The RTL with the kit's SRAM models, from unknown registers. The RTL's
# assertions are left out, since they fire at the first clock edge while the
# synchronised resets are still unknown. RESET_FAULT (short or unknown)
# spoils the reset.
RESET_RUN = $(CHECKS_DIR)/reset_x/run$(if $(RESET_FAULT),_$(RESET_FAULT))
RESET_FAULTS = short unknown
RESET_SIM_OPTIONS ?=
SRAM_MODELS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

reset-x:
	@mkdir -p $(RESET_RUN)
	@rm -f $(RESET_RUN)/simulation.log
	@start=$$(date +%s); \
	$(SIM_RUN) reset_x_tb $(RESET_SIM_OPTIONS) -D FUNCTIONAL $(RTL_FILES) $(SRAM_MODELS) scripts/clock_gate_model.v \
	  scripts/reset_x.sv $(if $(RESET_FAULT),+fault=$(RESET_FAULT)) > $(RESET_RUN)/simulation.log 2>&1; \
	status=$$?; \
	grep -E '^([a-z0-9_]+: unknown|RESET X)' $(RESET_RUN)/simulation.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(RESET_RUN)/simulation.log; then \
	  grep -q '^RESET X FAIL' $(RESET_RUN)/simulation.log \
	    || { tail -n 20 $(RESET_RUN)/simulation.log; echo "RESET X FAIL: the simulator exited with $$status"; }; \
	  exit 1; \
	fi; \
	echo "reset x: $$(( $$(date +%s) - start )) s"

reset-x-bad:
	@for fault in $(RESET_FAULTS); do \
	  echo "fault $$fault:"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x RESET_FAULT=$$fault; then \
	    echo "RESET X BAD FAIL: the check passed with the fault $$fault"; exit 1; \
	  fi; \
	  grep -q '^RESET X FAIL' $(RESET_RUN)_$$fault/simulation.log \
	    || { echo "RESET X BAD FAIL: the fault $$fault stopped the check before its simulation"; exit 1; }; \
	done; \
	echo "RESET X BAD PASS: the check failed on each of $(RESET_FAULTS)"

# LAYOUT FIGURES
# On a placed or routed DEF. The cell count is held against the plan of the
# Tucana-DESP specification (section "Size") and never fails.
FIGURES_LAYOUT ?= $(call newest_layout,def)
FIGURES_PLANNED_CELLS = 32000
FIGURES_DIR = $(CHECKS_DIR)/layout_figures
FIGURES_FAULTS = cell wire via grid
FIGURES_REPORT = $(FIGURES_DIR)/$(notdir $(basename $(FIGURES_LAYOUT))).txt

layout-figures:
	@mkdir -p $(FIGURES_DIR)
	@openroad -python -exit scripts/layout_figures.py "$(FIGURES_LAYOUT)" $(FIGURES_PLANNED_CELLS) \
	  > $(FIGURES_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[|^(OpenROAD|Features|This program|Components|$$)' $(FIGURES_REPORT) | grep -v '^[0-9]*# '; \
	grep -q '^LAYOUT FIGURES' $(FIGURES_REPORT) \
	  || { echo "LAYOUT FIGURES FAIL: the check stopped without a verdict (exit $$status)"; exit 1; }; \
	exit $$status

layout-figures-bad:
	@mkdir -p $(FIGURES_DIR)
	@for fault in $(FIGURES_FAULTS); do \
	  echo "fault $$fault:"; \
	  openroad -python -exit scripts/layout_figures.py --inject $$fault "$(FIGURES_LAYOUT)" $(FIGURES_DIR)/bad_$$fault.def \
	    > $(FIGURES_DIR)/inject_$$fault.log 2>&1 || { tail -n 20 $(FIGURES_DIR)/inject_$$fault.log; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-figures FIGURES_LAYOUT=$(FIGURES_DIR)/bad_$$fault.def; then \
	    echo "LAYOUT FIGURES BAD FAIL: the check passed with the fault $$fault"; exit 1; \
	  fi; \
	  grep -q '^FAIL: .* in the keep-out or its halo' $(FIGURES_DIR)/bad_$$fault.txt \
	    || { echo "LAYOUT FIGURES BAD FAIL: the fault $$fault was not found in the keep-out"; exit 1; }; \
	done; \
	echo "LAYOUT FIGURES BAD PASS: the check failed on each of $(FIGURES_FAULTS)"

# BENCH IN THE SIMULATOR
# One run of the testbench in four states: make bench-sim BENCH_TEST=axi
BENCH_TEST ?= normal
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench-sim:
	@mkdir -p $(CHECKS_DIR)/bench
	$(SIM_RUN) tucana_desp_tb $(SIM_BENCH_OPTIONS) $(RTL_FILES) $(SRAM_MODELS) scripts/clock_gate_model.v \
	  $(BENCH_FILES) +test=$(BENCH_TEST) > $(CHECKS_DIR)/bench/$(BENCH_TEST).log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/bench/$(BENCH_TEST).log; exit 1; }
	@tail -n 1 $(CHECKS_DIR)/bench/$(BENCH_TEST).log | grep -x 'BENCH PASS' \
	  || { tail -n 5 $(CHECKS_DIR)/bench/$(BENCH_TEST).log; echo "the last line is not BENCH PASS"; exit 1; }

.PHONY: bench-sim

# ROUTED LAYOUT REPORTS
# On the layout that stands in the macro's layout folder (build/layout, or
# build/layout_v with VARIANT=v), which these targets read as it is and never
# rebuild. The extraction comes from sign-off, one SPEF a corner.
ROUTED_DB ?= $(LAYOUT_DIR)/$(DESIGN_NAME).odb
ROUTED_DEF ?= $(LAYOUT_DIR)/$(DESIGN_NAME).def
REPAIRED_DEF ?= $(LAYOUT_DIR)/10_repair_place.def
REPORTS_DIR = $(LAYOUT_DIR)/reports

.PHONY: signoff-parasitics worst-paths worst-paths-bad sram-outputs sram-outputs-bad routed-reports

routed-reports: worst-paths unit-pictures sram-outputs

SIGNOFF_PARASITICS_OUT = $(BUILD_DIR)/signoff_par$(if $(VARIANT),_$(VARIANT))

signoff-parasitics:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 --out $(SIGNOFF_PARASITICS_OUT)

# WORST PATHS
# One session of the router for each mode and corner, setup at the slow corner
# and hold at the fast one. The report is written only when every session found
# every path it looks for.
WORST_PATHS_DB ?= $(ROUTED_DB)
WORST_PATHS_SPEF_DIR ?= $(PARASITICS_DIR)
WORST_PATHS_REPORT ?= $(REPORTS_DIR)/worst_paths.txt
WORST_PATHS_RUNS = func_slow func_fast shift_slow shift_fast
# The flow times the standard cells with the kit's Liberty (release 0.1.4) and
# sign-off with the platform's copy (0.1.3), on which long paths are about
# 2.5% quicker. WORST_PATHS_CELL_LIBS=platform times them as sign-off does.
WORST_PATHS_CELL_LIBS ?= kit
worst_paths_libs = $(if $(filter platform,$(WORST_PATHS_CELL_LIBS)),$(PLATFORM_DIR)/lib/$(notdir $(firstword $(1))),$(firstword $(1))) \
  $(wordlist 2,$(words $(1)),$(1))

worst-paths:
	@test -f "$(WORST_PATHS_DB)" || { echo "WORST PATHS FAIL: no database $(WORST_PATHS_DB)"; exit 1; }
	@mkdir -p $(dir $(WORST_PATHS_REPORT)) $(LAYOUT_DIR)/logs
	@rm -f $(WORST_PATHS_REPORT) $(addprefix $(WORST_PATHS_REPORT).,$(WORST_PATHS_RUNS))
	@for run in $(WORST_PATHS_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  case $$corner in slow) spef=$(SLOW_SPEF) ;; fast) spef=$(FAST_SPEF) ;; esac; \
	  log=$(LAYOUT_DIR)/logs/worst_paths_$$run.log; \
	  WORST_PATHS_DB=$(WORST_PATHS_DB) WORST_PATHS_MODE=$$mode WORST_PATHS_CORNER=$$corner \
	    WORST_PATHS_SPEF=$(WORST_PATHS_SPEF_DIR)/$$spef WORST_PATHS_COUNT=$(WORST_PATHS_COUNT) \
	    WORST_PATHS_OUT=$(WORST_PATHS_REPORT).$$run LOOP_REGISTERS='$(LOOP_REGISTERS)' \
	    LOOP_ENGINE='$(LOOP_ENGINE)' SRAM_OUTPUT_PIN=$(SRAM_OUTPUT_PIN) \
	    COMBINE_FROM='$(COMBINE_FROM)' COMBINE_TO='$(COMBINE_TO)' PORT_INPUTS='$(PORT_INPUTS)' \
	    PORT_OUTPUTS='$(PORT_OUTPUTS)' SRAM_WRITE_PINS='$(SRAM_WRITE_PINS)' SLACK_NEAR=$(SLACK_NEAR) \
	    SLACK_UNITS='$(filter-out spares=%,$(UNIT_PATTERNS))' \
	    SLOW_LIB_FILES='$(call worst_paths_libs,$(SLOW_LIB_FILES))' FAST_LIB_FILES='$(call worst_paths_libs,$(FAST_LIB_FILES))' \
	    $(PNR) scripts/worst_paths.tcl > $$log 2>&1 \
	    || { grep "^WORST PATHS FAIL" $$log || tail -n 20 $$log; \
	         rm -f $(addprefix $(WORST_PATHS_REPORT).,$(WORST_PATHS_RUNS)); exit 1; }; \
	done
	@{ echo "Worst paths of $(WORST_PATHS_DB)"; \
	  for run in $(WORST_PATHS_RUNS); do echo; cat $(WORST_PATHS_REPORT).$$run || exit 1; done; } > $(WORST_PATHS_REPORT).new
	@rm -f $(addprefix $(WORST_PATHS_REPORT).,$(WORST_PATHS_RUNS))
	@mv $(WORST_PATHS_REPORT).new $(WORST_PATHS_REPORT)
	@cat $(WORST_PATHS_REPORT)
	@echo "WORST PATHS PASS: $(WORST_PATHS_REPORT)"

# The report must fail, and leave no report, without SPEF, on a copy of the
# database whose history memory drives nothing from its read data pins, and
# with the combine path's end registers in the bus interface, which its
# operands never reach
WORST_PATHS_BAD_DIR = $(CHECKS_DIR)/worst_paths_bad
WORST_PATHS_CUT_MACRO = u_ctrl.u_history.u_macro
WORST_PATHS_FOREIGN_TO = ^u_ctrl[./]u_axi[./]

worst-paths-bad:
	@mkdir -p $(WORST_PATHS_BAD_DIR)/no_spef
	@echo "case without SPEF:"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths \
	    WORST_PATHS_SPEF_DIR=$(WORST_PATHS_BAD_DIR)/no_spef WORST_PATHS_REPORT=$(WORST_PATHS_BAD_DIR)/no_spef.txt \
	    > $(WORST_PATHS_BAD_DIR)/no_spef.log 2>&1; then \
	  echo "WORST PATHS BAD FAIL: the report passed without SPEF"; exit 1; \
	fi
	@grep "^WORST PATHS FAIL: no SPEF" $(WORST_PATHS_BAD_DIR)/no_spef.log \
	  || { echo "WORST PATHS BAD FAIL: the report failed for another reason"; tail -n 5 $(WORST_PATHS_BAD_DIR)/no_spef.log; exit 1; }
	@test ! -e $(WORST_PATHS_BAD_DIR)/no_spef.txt || { echo "WORST PATHS BAD FAIL: a report was left"; exit 1; }
	@echo "case without the read paths of $(WORST_PATHS_CUT_MACRO):"
	@CUT_INPUT_DB=$(WORST_PATHS_DB) CUT_OUTPUT_DB=$(WORST_PATHS_BAD_DIR)/cut.odb CUT_MACRO=$(WORST_PATHS_CUT_MACRO) \
	  SRAM_OUTPUT_PIN=$(SRAM_OUTPUT_PIN) $(PNR) scripts/cut_read_data.tcl > $(WORST_PATHS_BAD_DIR)/cut.log 2>&1 \
	  || { tail -n 20 $(WORST_PATHS_BAD_DIR)/cut.log; exit 1; }
	@grep "^cut " $(WORST_PATHS_BAD_DIR)/cut.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths \
	    WORST_PATHS_DB=$(WORST_PATHS_BAD_DIR)/cut.odb WORST_PATHS_REPORT=$(WORST_PATHS_BAD_DIR)/cut.txt \
	    > $(WORST_PATHS_BAD_DIR)/cut_report.log 2>&1; then \
	  echo "WORST PATHS BAD FAIL: the report passed without the read paths"; exit 1; \
	fi
	@grep "^WORST PATHS FAIL: no .* path from $(WORST_PATHS_CUT_MACRO) " $(WORST_PATHS_BAD_DIR)/cut_report.log \
	  || { echo "WORST PATHS BAD FAIL: the report failed for another reason"; tail -n 5 $(WORST_PATHS_BAD_DIR)/cut_report.log; exit 1; }
	@test ! -e $(WORST_PATHS_BAD_DIR)/cut.txt || { echo "WORST PATHS BAD FAIL: a report was left"; exit 1; }
	@echo "case with the combine path ending in $(WORST_PATHS_FOREIGN_TO):"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths \
	    COMBINE_TO='$(WORST_PATHS_FOREIGN_TO)' WORST_PATHS_REPORT=$(WORST_PATHS_BAD_DIR)/foreign.txt \
	    > $(WORST_PATHS_BAD_DIR)/foreign.log 2>&1; then \
	  echo "WORST PATHS BAD FAIL: the report passed without a combine path"; exit 1; \
	fi
	@grep "^WORST PATHS FAIL: no combine path " $(WORST_PATHS_BAD_DIR)/foreign.log \
	  || { echo "WORST PATHS BAD FAIL: the report failed for another reason"; tail -n 5 $(WORST_PATHS_BAD_DIR)/foreign.log; exit 1; }
	@test ! -e $(WORST_PATHS_BAD_DIR)/foreign.txt || { echo "WORST PATHS BAD FAIL: a report was left"; exit 1; }
	@echo "WORST PATHS BAD PASS: the report failed without SPEF, without the read paths of $(WORST_PATHS_CUT_MACRO) and without a combine path"

# SRAM READ REGISTERS
# Distance from each read data pin to its first register, and the way there
# through the cells before it, held to SRAM_OUTPUT_BOUND in the placed layout
# after repair and in the routed one
SRAM_OUTPUTS_LAYOUTS ?= placed:$(REPAIRED_DEF) routed:$(ROUTED_DEF)
SRAM_OUTPUTS_REPORT ?= $(REPORTS_DIR)/sram_outputs.txt

sram-outputs:
	@mkdir -p $(dir $(SRAM_OUTPUTS_REPORT))
	@SRAM_OUTPUT_PIN=$(SRAM_OUTPUT_PIN) SRAM_OUTPUT_BOUND=$(SRAM_OUTPUT_BOUND) \
	  openroad -python -exit scripts/check_sram_outputs.py $(SRAM_OUTPUTS_LAYOUTS) > $(SRAM_OUTPUTS_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[|^(OpenROAD|Features|This program|Components|$$)' $(SRAM_OUTPUTS_REPORT); \
	grep -q '^SRAM OUTPUTS' $(SRAM_OUTPUTS_REPORT) \
	  || { echo "SRAM OUTPUTS FAIL: the check stopped without a verdict (exit $$status)"; exit 1; }; \
	exit $$status

# The check must also fail on a copy of the repaired layout with one read
# register of the first macro by name moved twice the bound from its pin
SRAM_OUTPUTS_BAD_DIR = $(CHECKS_DIR)/sram_outputs_bad

sram-outputs-bad:
	@mkdir -p $(SRAM_OUTPUTS_BAD_DIR)
	@SRAM_OUTPUT_PIN=$(SRAM_OUTPUT_PIN) SRAM_OUTPUT_BOUND=$(SRAM_OUTPUT_BOUND) \
	  openroad -python -exit scripts/check_sram_outputs.py --inject $(REPAIRED_DEF) $(SRAM_OUTPUTS_BAD_DIR)/moved.def \
	  > $(SRAM_OUTPUTS_BAD_DIR)/inject.log 2>&1 || { tail -n 20 $(SRAM_OUTPUTS_BAD_DIR)/inject.log; exit 1; }
	@grep "^moved " $(SRAM_OUTPUTS_BAD_DIR)/inject.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-outputs \
	    SRAM_OUTPUTS_LAYOUTS=moved:$(SRAM_OUTPUTS_BAD_DIR)/moved.def SRAM_OUTPUTS_REPORT=$(SRAM_OUTPUTS_BAD_DIR)/moved.txt; then \
	  echo "SRAM OUTPUTS BAD FAIL: the check passed with a register moved"; exit 1; \
	fi
	@macro=$$(sed -n 's/^moved .* of \([^ ]*\) by .*/\1/p' $(SRAM_OUTPUTS_BAD_DIR)/inject.log); \
	grep -q "^FAIL: moved: $$macro has 1 of " $(SRAM_OUTPUTS_BAD_DIR)/moved.txt \
	  || { echo "SRAM OUTPUTS BAD FAIL: the moved register of $$macro was not found"; exit 1; }; \
	echo "SRAM OUTPUTS BAD PASS: the check failed on the moved register of $$macro"

# POWER REPORT
# Power of a sign-off run by unit, group, clock gate and clock-tree level, from
# its instance table, its workload activity and its final netlist.
POWER_RUN ?= $(BUILD_DIR)/signoff/make_signoff$(if $(VARIANT),_$(VARIANT))
POWER_REPORT ?= $(POWER_RUN)/power_report.txt
POWER_BAD_DIR = $(CHECKS_DIR)/power_bad

.PHONY: power-report power-report-bad

power-report:
	@python3 scripts/power_report.py $(POWER_RUN) $(SYNTH_OUT)/$(DESIGN_NAME).v > $(POWER_REPORT) 2>&1; \
	status=$$?; head -n 8 $(POWER_REPORT); tail -n 1 $(POWER_REPORT); \
	[ $$status -eq 0 ] && tail -n 1 $(POWER_REPORT) | grep -qx 'POWER REPORT DONE'

# A run whose instance table lost a line's field, one without activity, and
# one whose report gives no clock period
power-report-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/cut/power $(POWER_BAD_DIR)/quiet/power $(POWER_BAD_DIR)/period
	@for case in cut quiet period; do \
	  ln -s $(abspath $(POWER_RUN))/layout $(POWER_BAD_DIR)/$$case/layout; \
	  ln -s $(abspath $(POWER_RUN))/report.json $(POWER_BAD_DIR)/$$case/report.json; \
	done
	@rm $(POWER_BAD_DIR)/period/report.json && echo '{"figures": {"period_ns": 7.407}}' > $(POWER_BAD_DIR)/period/report.json
	@ln -s $(abspath $(POWER_RUN))/activity $(POWER_BAD_DIR)/period/activity
	@ln -s $(abspath $(POWER_RUN))/power $(POWER_BAD_DIR)/period/power
	@ln -s $(abspath $(POWER_RUN))/activity $(POWER_BAD_DIR)/cut/activity
	@sed '100s/\t[^\t]*$$//' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/cut/power/instances.tsv
	@mkdir -p $(POWER_BAD_DIR)/quiet/activity && : > $(POWER_BAD_DIR)/quiet/activity/activity.tcl
	@cp $(POWER_RUN)/power/instances.tsv $(POWER_BAD_DIR)/quiet/power/instances.tsv
	@for case in cut quiet period; do \
	  if $(MAKE) --no-print-directory power-report POWER_RUN=$(POWER_BAD_DIR)/$$case > $(POWER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "POWER REPORT BAD FAIL: the report passed on the $$case run"; exit 1; \
	  fi; \
	  case $$case in cut) expected='unparsed line' ;; quiet) expected='no activity' ;; period) expected='no period_clk_ns' ;; esac; \
	  grep -m1 "$$expected" $(POWER_BAD_DIR)/$$case/power_report.txt \
	    || { echo "POWER REPORT BAD FAIL: the $$case run failed for another reason"; exit 1; }; \
	done; \
	echo "POWER REPORT BAD PASS: the report failed on a cut instance table, an empty activity file and a run without its clock periods"
# TRACKING TRACE
# Where tracking's cells lie in a placed or routed DEF, and the nets that tie
# those above the sum banks to the rest, with their half-perimeter, or their
# global routes where TRACE_GUIDES names the route's guides
TRACE_LAYOUT ?= $(LAYOUT_DIR)/9_global_place.def
TRACE_GUIDES ?=
TRACE_REPORT ?= $(REPORTS_DIR)/tracking_trace_$(notdir $(basename $(TRACE_LAYOUT))).txt

tracking-trace:
	@mkdir -p $(dir $(TRACE_REPORT))
	@TRACE_UNIT='$(TRACE_UNIT)' TRACE_BANKS='$(TRACE_BANKS)' TRACE_BAND=$(TRACE_BAND) \
	  TRACE_CODE_MEMORY='$(TRACE_CODE_MEMORY)' TRACE_SNAPSHOT='$(TRACE_SNAPSHOT)' \
	  openroad -python -exit scripts/trace_tracking.py $(TRACE_LAYOUT) $(TRACE_GUIDES) > $(TRACE_REPORT) 2>&1; \
	status=$$?; \
	grep -v -E '^\[|^(OpenROAD|Features|This program|Components|$$)' $(TRACE_REPORT); \
	grep -q '^TRACKING TRACE' $(TRACE_REPORT) \
	  || { echo "TRACKING TRACE FAIL: the trace stopped without its last line (exit $$status)"; exit 1; }; \
	exit $$status

# The trace must also fail, rather than count short, on guides that lack
# nets: the first thousand lines of the global route's
TRACE_BAD_DIR = $(CHECKS_DIR)/tracking_trace_bad

tracking-trace-bad: $(LAYOUT_DIR)/12_global_route.guide
	@mkdir -p $(TRACE_BAD_DIR)
	@head -n 1000 $< > $(TRACE_BAD_DIR)/short.guide
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tracking-trace \
	    TRACE_LAYOUT=$(LAYOUT_DIR)/12_global_route.def TRACE_GUIDES=$(TRACE_BAD_DIR)/short.guide \
	    TRACE_REPORT=$(TRACE_BAD_DIR)/short.txt > $(TRACE_BAD_DIR)/short.log 2>&1; then \
	  echo "TRACKING TRACE BAD FAIL: the trace passed on guides that lack nets"; exit 1; \
	fi
	@grep "^TRACKING TRACE FAIL: .* have no guide" $(TRACE_BAD_DIR)/short.log \
	  || { echo "TRACKING TRACE BAD FAIL: the trace failed for another reason"; tail -n 5 $(TRACE_BAD_DIR)/short.log; exit 1; }
	@echo "TRACKING TRACE BAD PASS: the trace failed on guides that lack nets"

.PHONY: tracking-trace tracking-trace-bad

# KIT'S EXTRA DRC RULES
# Sign-off's DRC with the kit's extra rules turned on, for one run on a release
# GDS. At this size they take about an hour, so the whole sign-off leaves them
# out.
DRC_EXTRA_CONFIG = $(BUILD_DIR)/signoff/extra_rules$(if $(VARIANT),_$(VARIANT)).toml
DRC_EXTRA_OUT ?= $(BUILD_DIR)/signoff/drc_extra$(if $(VARIANT),_$(VARIANT))
# Another layout folder than the configuration's, such as an ECO's
DRC_EXTRA_LAYOUT ?=

.PHONY: drc-extra

drc-extra:
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	@sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	@grep -qx 'extra_rules = true' $(DRC_EXTRA_CONFIG) || { echo "DRC EXTRA FAIL: no extra_rules setting to turn on"; exit 1; }
	signoff run $(DRC_EXTRA_CONFIG) $(if $(DRC_EXTRA_LAYOUT),-D layout=$(DRC_EXTRA_LAYOUT)) --only drc -j 4 --out $(DRC_EXTRA_OUT)

# AREA BY CAUSE
# Standard-cell area of a layout folder by unit, with what the layout adds by
# cause and stage, and the function area (all less the spares)
AREA_LAYOUT_DIR ?= $(LAYOUT_DIR)
AREA_NETLIST ?= $(SYNTH_OUT)/tucana_desp.v
AREA_REPORT = $(CHECKS_DIR)/area/$(notdir $(AREA_LAYOUT_DIR)).txt

area-report:
	@mkdir -p $(dir $(AREA_REPORT))
	@SC_LEF=$(SC_LEF) python3 scripts/area_report.py $(AREA_LAYOUT_DIR) $(AREA_NETLIST) > $(AREA_REPORT); \
	status=$$?; cat $(AREA_REPORT); exit $$status

# The report must fail on a folder that lacks a stage
area-report-bad:
	@rm -rf $(CHECKS_DIR)/area/bad && mkdir -p $(CHECKS_DIR)/area/bad
	@for stage in $(AREA_LAYOUT_DIR)/*.def; do ln -s $$(realpath $$stage) $(CHECKS_DIR)/area/bad/; done
	@rm -f $(CHECKS_DIR)/area/bad/11_clock_tree.def
	@if SC_LEF=$(SC_LEF) python3 scripts/area_report.py $(CHECKS_DIR)/area/bad $(AREA_NETLIST) > $(CHECKS_DIR)/area/bad.txt; then \
	  echo "AREA REPORT BAD FAIL: the report passed without the clock-tree stage"; exit 1; fi
	@grep "^AREA REPORT FAIL: no layout .*11_clock_tree.def" $(CHECKS_DIR)/area/bad.txt \
	  || { echo "AREA REPORT BAD FAIL: the report failed for another reason"; tail -n 3 $(CHECKS_DIR)/area/bad.txt; exit 1; }
	@echo "AREA REPORT BAD PASS: the report failed without the clock-tree stage"

.PHONY: area-report area-report-bad

# FLOW AGAINST SIGN-OFF SLACK
# Sign-off's worst setup endpoints of the functional mode at the slow corner,
# timed again as the flow's ECO stage times the routed layout: the flow's
# libraries, constraints and extraction, at the run's core period.
# SLACK_CELL_LIBS=platform takes the standard cells from the platform's
# Liberty, as sign-off does, and SLACK_SPEF may name the run's own slow
# extraction, so that the library and the parasitics can be told apart.
SLACK_RUN ?= $(BUILD_DIR)/signoff/make_signoff$(if $(VARIANT),_$(VARIANT))
SLACK_FACTS = $(SLACK_RUN)/timing/func/slow_1p08V_125C/sta.tsv
SLACK_DB ?= $(ROUTED_DB)
SLACK_SPEF ?= $(LAYOUT_DIR)/14_eco.spef
SLACK_COUNT = 20
SLACK_CELL_LIBS ?= kit
SLACK_REPORT ?= $(SLACK_RUN)/slack_compare$(if $(filter platform,$(SLACK_CELL_LIBS)),_platform).txt
slack_libs = $(if $(filter platform,$(SLACK_CELL_LIBS)),$(PLATFORM_DIR)/lib/$(notdir $(firstword $(1))),$(firstword $(1))) \
  $(wordlist 2,$(words $(1)),$(1))

.PHONY: slack-compare slack-compare-bad

slack-compare:
	@test -f $(SLACK_FACTS) || { echo "SLACK COMPARE FAIL: no sign-off timing facts at $(SLACK_FACTS)"; exit 1; }
	@mkdir -p $(dir $(SLACK_REPORT))
	@rm -f $(SLACK_REPORT)
	@SLACK_FACTS=$(SLACK_FACTS) SLACK_SPEF=$(SLACK_SPEF) INPUT_DB=$(SLACK_DB) SLACK_COUNT=$(SLACK_COUNT) \
	  SLACK_REPORT=$(SLACK_REPORT) SLOW_LIB_FILES='$(call slack_libs,$(SLOW_LIB_FILES))' \
	  FAST_LIB_FILES='$(call slack_libs,$(FAST_LIB_FILES))' \
	  $(PNR) scripts/slack_compare.tcl > $(basename $(SLACK_REPORT)).log 2>&1 \
	  || { grep "^SLACK COMPARE FAIL" $(basename $(SLACK_REPORT)).log || tail -n 20 $(basename $(SLACK_REPORT)).log; \
	       rm -f $(SLACK_REPORT); exit 1; }
	@cat $(SLACK_REPORT)
	@echo "SLACK COMPARE PASS: $(SLACK_REPORT)"

# The report must fail, and leave no report, on a run without setup lines, on
# one whose first slack line lost its start point, on one whose worst setup
# endpoint the layout does not have, and without the flow's SPEF
SLACK_BAD_DIR = $(CHECKS_DIR)/slack_compare_bad
SLACK_BAD_CASES = setup cut foreign spef

slack-compare-bad:
	@test -f $(SLACK_FACTS) || { echo "SLACK COMPARE BAD FAIL: no sign-off timing facts at $(SLACK_FACTS)"; exit 1; }
	@rm -rf $(SLACK_BAD_DIR)
	@for case in $(SLACK_BAD_CASES); do mkdir -p $(SLACK_BAD_DIR)/$$case/timing/func/slow_1p08V_125C; done
	@awk -F'\t' '!($$1 == "slack" && $$2 == "max" && $$3 == "setup")' $(SLACK_FACTS) \
	  > $(SLACK_BAD_DIR)/setup/timing/func/slow_1p08V_125C/sta.tsv
	@awk '/^slack\t/ && !cut { sub(/\t[^\t]*$$/, ""); cut = 1 } { print }' $(SLACK_FACTS) \
	  > $(SLACK_BAD_DIR)/cut/timing/func/slow_1p08V_125C/sta.tsv
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slack" && $$2 == "max" && $$3 == "setup" && (end == "" || $$5 + 0 < worst)) \
	  { worst = $$5 + 0; end = $$6 } next } $$1 == "slack" && $$6 == end { $$6 = "u_gone." $$6 } { print }' \
	  $(SLACK_FACTS) $(SLACK_FACTS) > $(SLACK_BAD_DIR)/foreign/timing/func/slow_1p08V_125C/sta.tsv
	@ln -s $(abspath $(SLACK_FACTS)) $(SLACK_BAD_DIR)/spef/timing/func/slow_1p08V_125C/sta.tsv
	@for case in $(SLACK_BAD_CASES); do \
	  echo "case $$case:"; \
	  spef=$(SLACK_SPEF); [ $$case != spef ] || spef=$(SLACK_BAD_DIR)/spef/none.spef; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slack-compare SLACK_RUN=$(SLACK_BAD_DIR)/$$case \
	      SLACK_SPEF=$$spef SLACK_REPORT=$(SLACK_BAD_DIR)/$$case/slack_compare.txt > $(SLACK_BAD_DIR)/$$case.log 2>&1; then \
	    echo "SLACK COMPARE BAD FAIL: the report passed on the $$case case"; exit 1; \
	  fi; \
	  case $$case in \
	    setup) expected='has 0 setup endpoints' ;; cut) expected='unread slack line' ;; \
	    foreign) expected='the layout has no endpoint u_gone[.]' ;; spef) expected='no SPEF at' ;; \
	  esac; \
	  grep "^SLACK COMPARE FAIL: .*$$expected" $(SLACK_BAD_DIR)/$$case.log \
	    || { echo "SLACK COMPARE BAD FAIL: the $$case case failed for another reason"; tail -n 5 $(SLACK_BAD_DIR)/$$case.log; exit 1; }; \
	  test ! -e $(SLACK_BAD_DIR)/$$case/slack_compare.txt || { echo "SLACK COMPARE BAD FAIL: the $$case case left a report"; exit 1; }; \
	done
	@echo "SLACK COMPARE BAD PASS: the report failed without setup lines, on a cut slack line, on an endpoint that the layout lacks and without SPEF"
