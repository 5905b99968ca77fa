# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# $(PNR) script.tcl runs an OpenROAD script to its end, without the init file
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# CLOCK TREE
# The tree builder spends skew on timing unless the skew is bounded. The
# leaves' slew aim of the plan, CTS_LEAF_SLEW, is its -max_slew, which it
# meets at the slow corner; without it the builder takes its own aim.
TREE_TOOL_OPTIONS = -max_skew 0.15$(if $(CTS_LEAF_SLEW), -max_slew $(CTS_LEAF_SLEW))

# METAL-ONLY ECO
# The detailed router may cure an antenna with a repeater, a new cell that a
# metal-only change cannot take, so it keeps to metal bridges
ECO_ROUTE_TOOL_OPTIONS = -bridge_antennas

# HAND-OFF ABSTRACT
# Shapes within 5 um of the edge stay as drawn, so the chip's router sees the
# pins and their neighbours. Each layer in use is closed beyond that band.
ABSTRACT_TOOL_OPTIONS = -edge_detail 5

# ROUTED WIRING CHECK
# Sourced by the integration trial, which calls wiring_faults after routing
WIRING_CHECK = tools/wiring_check.tcl

# SIMULATION
SIM_SEED ?= 1
SIM = poppy sim --seed $(SIM_SEED)

# $(SIM_RUN) TOP FILES.. +ARGS builds and runs one testbench top in four
# states, and exits non-zero on $fatal or $error
SIM_THREADS ?= 4
SIM_RUN = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top
SIM_NO_ASSERT = --no-assert
# The SRAM models' timing checks mean nothing on delay-free RTL and would
# print after the bench's last line
SIM_BENCH_OPTIONS = +notimingchecks

# EQUIVALENCE
# $(EQUIV) JOB NETLIST|ODB STAGES|- scan|plain THREADS WALL_S SOURCES..
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_SCRIPT = tools/eqcheck_job.sh
EQUIV = $(EQUIV_SCRIPT)

# $(SURVIVOR_EQUIV) lost|gates OUT THREADS checks the register file against
# its survivor 12 copy, which is synthesized first
SURVIVOR_EQUIV = tools/survivor12_eqcheck.sh

# The equivalence target also answers to the checker's name
.PHONY: eqcheck
eqcheck: equiv

