.DEFAULT_GOAL := all
include tools/tools.mk

BUILD := build
BUILD_DIR := $(shell realpath -m $(BUILD))
STAMPS := $(BUILD)/stamps
$(shell mkdir -p $(BUILD_DIR))

# MACROS
# The standard macro, tucana_desp, and with VARIANT=v the portrait derivative
# tucana_desp_v: the same module and netlist in another outline, with its
# own settings (flow/settings_v.mk), layout folder and sign-off configuration
VARIANT ?=
MACRO_NAME = tucana_desp$(if $(VARIANT),_$(VARIANT))
SIGNOFF_CONFIG = signoff/$(MACRO_NAME).toml

# RELEASE
# Each macro's release is this commit's RTL laid out from scratch
RELEASE_LAYOUT_DIR = $(BUILD)/layout$(if $(VARIANT),_$(VARIANT))

# Sources in the order of design.json, each file once
RTL_FILES := $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))')

.DELETE_ON_ERROR:
.PHONY: all synth equiv early check-constraints check-constraints-bad ci FORCE

all: synth

# CONTENT STAMPS
# A stamp holds the sums of its stage's inputs and the stage's command, and is
# rewritten only when they change. Stages depend on their stamp, so an input
# that is touched but equal redoes nothing. Each make writes its own draft, so
# that two makes side by side, such as CI's, never move each other's.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@draft=$@.$$$$.new; { sha256sum $(STAMP_FILES_$*); echo '$(STAMP_TEXT_$*)'; } > $$draft; \
	  if cmp -s $$draft $@; then rm $$draft; else mv $$draft $@; fi

FORCE:

# SYNTHESIS
SYNTH_OUT := $(BUILD)/synth
FUNC_SDC := constraints/tucana_desp.func.sdc
SHIFT_SDC := constraints/tucana_desp.shift.sdc

STAMP_FILES_synth = $(RTL_FILES) design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SHIFT_SDC) scripts/check_constraints.tcl
# The constraint check's thread count is left out: the detailed route sets its
# own for every stage below it, and the check's verdict does not depend on it
STAMP_TEXT_synth = $(SYNTH) $(SYNTH_THREADS) $(subst -threads $(PNR_THREADS),,$(PNR)) CORE_PERIOD=$(CORE_PERIOD)

synth: $(SYNTH_OUT)/tucana_desp.v

# The netlist stands only if both modes' constraints match it without a gap
$(SYNTH_OUT)/tucana_desp.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	$(SYNTH) $(SYNTH_OUT) $(SYNTH_THREADS) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_OUT)/synth.log
	CHECK_NETLIST=$@ CHECK_SDC=$(FUNC_SDC) CHECK_REPORT=$(SYNTH_OUT)/timing_func.rpt \
	  $(PNR) scripts/check_constraints.tcl > $(SYNTH_OUT)/check_func.log 2>&1 || { grep CONSTRAINTS $(SYNTH_OUT)/check_func.log; exit 1; }
	CHECK_NETLIST=$@ CHECK_SDC=$(SHIFT_SDC) CHECK_REPORT=$(SYNTH_OUT)/timing_shift.rpt \
	  $(PNR) scripts/check_constraints.tcl > $(SYNTH_OUT)/check_shift.log 2>&1 || { grep CONSTRAINTS $(SYNTH_OUT)/check_shift.log; exit 1; }
	@cat $(SYNTH_OUT)/units.rpt

# EQUIVALENCE
# The synthesized netlist by default. The release's layout is checked with
# EQ_JOB=layout EQ_NETLIST=build/layout/tucana_desp.odb EQ_STAGES=- EQ_KIND=scan
EQ_JOB ?= synth
EQ_NETLIST ?= $(SYNTH_OUT)/tucana_desp.v
EQ_STAGES ?= $(SYNTH_OUT)/stages
EQ_KIND ?= plain

STAMP_FILES_eq_$(EQ_JOB) = $(EQ_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT) tools/tools.mk
STAMP_TEXT_eq_$(EQ_JOB) = $(EQUIV) $(EQ_STAGES) $(EQ_KIND) $(EQUIV_THREADS) $(EQUIV_WALL_S)

equiv: $(BUILD)/eq/$(EQ_JOB).pass

$(STAMPS)/eq_$(EQ_JOB).sum: $(EQ_NETLIST)

$(BUILD)/eq/$(EQ_JOB).pass: $(STAMPS)/eq_$(EQ_JOB).sum
	@rm -f $@
	$(EQUIV) $(EQ_JOB) $(EQ_NETLIST) $(EQ_STAGES) $(EQ_KIND) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(RTL_FILES)
	@cp $(BUILD)/eq/$(EQ_JOB)/summary.txt $@

# CONSTRAINT CHECK
# On any netlist or DEF that the layout writes, both modes
CHECK_INPUT ?= $(SYNTH_OUT)/tucana_desp.v

check-constraints: $(CHECK_INPUT)
	CHECK_NETLIST=$(CHECK_INPUT) CHECK_SDC=$(FUNC_SDC) $(PNR) scripts/check_constraints.tcl
	CHECK_NETLIST=$(CHECK_INPUT) CHECK_SDC=$(SHIFT_SDC) $(PNR) scripts/check_constraints.tcl

# The same check must fail on a functional SDC without the clock pin skew
check-constraints-bad: $(CHECK_INPUT)
	@mkdir -p $(BUILD_DIR)/checks
	sed '/clock_pin_skew/d' $(FUNC_SDC) > $(BUILD_DIR)/checks/func_without_skew.sdc
	if CHECK_NETLIST=$(CHECK_INPUT) CHECK_SDC=$(BUILD_DIR)/checks/func_without_skew.sdc $(PNR) scripts/check_constraints.tcl \
	  > $(BUILD_DIR)/checks/constraints_bad.log 2>&1; then \
	  echo "CONSTRAINTS BAD FAIL: the check passed without the clock pin skew"; exit 1; fi
	grep -q 'inter-clock uncertainty' $(BUILD_DIR)/checks/constraints_bad.log \
	  || { echo "CONSTRAINTS BAD FAIL: the check failed for another reason"; tail -5 $(BUILD_DIR)/checks/constraints_bad.log; exit 1; }
	@echo "CONSTRAINTS BAD PASS: the check failed without the clock pin skew"

# EARLY SIGN-OFF
# Another input, such as a placed DEF, is given its own EARLY_OUT
EARLY_INPUT ?= $(SYNTH_OUT)/tucana_desp.v
EARLY_OUT ?= $(BUILD_DIR)/signoff_early$(if $(VARIANT),_$(VARIANT))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_OUT)

# WHOLE SIGN-OFF
# From a clean checkout: the design to GDS and its views, the whole sign-off
# run and the project's own checks, ending with one line that counts them.
# It runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# CONTINUOUS INTEGRATION
# Each step runs even after another has failed; the last line counts them
ci:
	scripts/ci.sh

-include flow/layout.mk
include flow/views.mk
include flow/metal_eco.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/proof.mk
include scripts/em.mk
include trial/trial.mk
