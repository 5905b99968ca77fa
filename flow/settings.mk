# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_DIR)/sg13g2_sram
# Sign-off reads the layout with the platform's LEFs, whose via rules differ
# from the kit's, so the layout is made with the same ones.
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_NAMES = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist
ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(SRAM_DIR)/lef/$(macro).lef))
SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
PLACE_SITE = CoreSite
DESIGN_NAME = tucana_desp
SYNTH_NETLIST_FILES ?= build/synth/tucana_desp.v
SDC_FILE ?= constraints/tucana_desp.func.sdc

# SPEED GRADE
# The release is laid out for the 135 MHz grade, and signed off at it and at
# the specified 120 MHz. The functional constraints take the core period from
# CORE_PERIOD and give the bus clock twice that.
CORE_PERIOD ?= 7.407
CONSTRAINT_CHECK ?= scripts/check_constraints.tcl

# FLOORPLAN
# Release 2.0's outline, in microns: 4,030 sites by 391 rows, both rounded
# down, from the routed area of run dv1 at release 1.x's outline (make outline).
# Its derivation is in the specification, section RTL freeze.
DIE_AREA = 0 0 1954.56 1500.66
CORE_AREA = 10.08 11.34 1944.48 1489.32
CORE_UTILIZATION = 52
DIE_ASPECT = 1.3
ROUTED_CELL_AREA = 862591
DIE_SHAPE = landscape
# The keep-out's corner, and its size as a share of the core's width and
# height, or in microns from the core's corner (KEEPOUT_WIDTH_UM and
# KEEPOUT_HEIGHT_UM, which then stand in for the shares)
KEEPOUT_CORNER = northeast
KEEPOUT_WIDTH = 0.25
KEEPOUT_HEIGHT = 0.30
KEEPOUT_WIDTH_UM =
KEEPOUT_HEIGHT_UM =
KEEPOUT_HALO = 10

# MACROS
# The plan of the specification, section Floorplan: landscape for the
# standard macro, portrait for the derivative (flow/settings_v.mk)
MACRO_ARRANGEMENT = landscape
# The sum banks share out whatever the south edge leaves over beyond the
# snapshot and the sample gap, so their channels grow with the core.
MACRO_CHANNEL = 40
MACRO_PLACE_HALO = 10
# Release 2.0's layout with the pins in release 1.3's order put two registers in
# the 40 um channel between the history and long-code memories, beyond reach of
# any spare group (record n20_closure)
CHANNEL_BLOCK = 100
SAMPLE_GAP = 150
# The whole loop engine shares one region under the history memory. Its
# register file and datapath gave every overflowing edge of global routing
# while the region held the file and ALU alone at 0.65 (runs r1, r2); with the
# whole engine at 0.42 it spreads their wiring (record g_congestion). At 0.40
# release 2.3's netlist left 13 tracks over on the engine's edges after three
# further rounds, and 0.38 cleared them (trials rx1 and rx2).
CLUSTER_PATTERN = ^u_le[./]
CLUSTER_DENSITY = 0.38
# At release 2.0's smaller outline the code memory's southwest corner ran 25 to
# 51 tracks over with the blockage at 80 um and 40%; 120 um at 30%, with the
# placement density below, cleared it (record n20_closure).
CODE_CORNER_REACH = 120
CODE_CORNER_DENSITY = 30

# PINS
# Layers of the pin placer, which the integration trial's chip top uses
IO_PLACER_H = Metal3
IO_PLACER_V = Metal4
# Order of the pins on each edge, from release 1.3's routed DEF
# (scripts/pin_order.py)
PIN_ORDER = flow/pin_order.txt
# Edge, layer, centre and size of every signal pin in release 2.0's routed DEF
# (layout n2, scripts/pin_positions.py). The pins stage places them there and
# the floorplan check holds every layout to them.
PIN_POSITIONS = flow/pin_positions.txt
# Each port's edge, as EDGE:FROM-TO=PATTERNS with the stretch in microns from
# the edge's south or west end. The pins stage takes it for a layout whose
# PIN_POSITIONS is empty; the floorplan check holds every layout to it.
PIN_EDGES = south:0-1954.56=smp*,clk,rst_n east:0-1500.66=cmd*,rng* \
  west:0-1500.66=s_axi_*,axi_clk,axi_rst_n,test_mode,scan_*

# SCAN
SCAN_CHAINS = 8
SCAN_CLOCK_CHAIN = axi_clk
SCAN_BUFFER = sg13g2_buf_4
SCAN_FANOUT = 8

# POWER GRID
# Metal5 straps every 12 rows lie between the rails and cross the SRAM pins;
# TopMetal1 straps are the block's supply pins.
PDN_RAIL_WIDTH = 0.44
PDN_M5_WIDTH = 2.0
PDN_M5_PITCH = 45.36
PDN_SRAM_M5_PITCH = 15.12
PDN_TM1_WIDTH = 2.2
PDN_TM1_PITCH = 50.4

# PLACE
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
PLACE_DENSITY = 0.55
GPL_TIMING_DRIVEN = 1
GPL_ROUTABILITY_DRIVEN = 0
# Two free sites beside each register-file cell, with CLUSTER_DENSITY at
# 0.40, clear the one to three tracks of overflow that its gcell edges
# kept with the gated selects at one site and 0.42 (record w1_clock_gates).
PADDING_PATTERN = ^u_le[./]u_rf[./]
PADDING_SITES = 2

# REPAIR AFTER PLACEMENT
# Router settings that OpenROAD's commands do not reach stand in the hook
LAYOUT_HOOK ?= $(wildcard tools/layout_hook.tcl)
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
FANOUT_TREE_SIZE = 8
# The leaves of the reset and scan-enable trees drive eight pins a few microns
# away, which sg13g2_buf_1 does well inside the slew limit. With sg13g2_buf_4
# leaves the trees were 34,586 um2 in the baseline layout b0, and sg13g2_buf_1
# leaves saved 22,300 um2 of standard-cell area at the same setup slack (x3a).
FANOUT_TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The register file's registered selects drive 32 mux gates each. Their nets
# are rebuilt as trees of sg13g2_buf_2 leaves, in place of the repair's chains
# of up to seven buffers. Leaves of sg13g2_buf_4 gave the loop 0.08 ns more
# but 5,500 um2 more function area, too close to its bound (record
# g22_grade_closure).
SELECT_TREE_PATTERN = ^u_le[./]u_rf[./]gen_slice\[0\][./](read|write)_select_q
SELECT_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_8
SRAM_TIE_FANOUT = 8
SRAM_TIE_SPAN = 40
SRAM_READ_MACROS = ^u_ctrl[./]u_(history|code)[./]
SRAM_OUTPUT_REACH = 200
SRAM_OUTPUT_BUFFER = sg13g2_buf_4
PORT_BUFFER = sg13g2_buf_4

# SPARE CELLS
# Groups of spare cells for metal-only fixes, planned in the specification
# (section Floorplan). A kind that a group holds twice is listed twice.
SPARE_CELLS = inv:sg13g2_inv_1 nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 xor2:sg13g2_xor2_1 mux2:sg13g2_mux2_1 \
  ao21:sg13g2_a21o_1 buf:sg13g2_buf_4 flop:sg13g2_sdfrbpq_1 tielo:sg13g2_tielo tielo:sg13g2_tielo tiehi:sg13g2_tiehi
SPARE_CLOCKED_KINDS = flop
SPARE_CLOCK_PORT = clk
SPARE_LOW_PINS = SCE
SPARE_HIGH_PINS = RESET_B
SPARE_TIE_FANOUT = 8
SPARE_DENSE_PATTERN = ^u_(ctrl|le|trk)[./]
SPARE_REACH_DENSE = 120
SPARE_REACH = 135
SPARE_GRID = 20
SPARE_SPAN = 15
# The sum banks' side channels narrow with the core. At release 2.0's outline a
# 40 um band left 38 registers in them beyond reach of any centre; the banks'
# pins face north, so 30 um still keeps the groups off their wires.
SPARE_CLEARANCE = 30
SPARE_SEARCH = 5
# Two groups in reach of each register, so that a fix may take any one group
SPARE_COVER = 2
# The specification's limit of spare-cell area, in percent of the standard-cell
# area with the spares
SPARE_AREA_SHARE = 3.0
# The clock tree stage hangs a spare flip-flop on a register leaf at most this
# far away (a branch of about 26 fF), and a leaf of spares alone spans at most
# twice this
SPARE_CLOCK_REACH = 150
# A register may move to another leaf to make room for a spare when no
# register on the leaves involved is clocked more than this much earlier or
# later, in ns. It is a fifth of the tree's skew bound. A bound of 0.05 ns put
# two more spares on register leaves (trial spk1b005).
SPARE_MOVE_LATENCY = 0.03
# Every register must have a whole group within this distance, and this share
# of the groups, in percent, must each be usable alone
SPARE_CHECK_REACH = 150
SPARE_ALONE_SHARE = 75

# CLOCK TREE
# Stages from the tree on time both modes at both corners
SHIFT_SDC_FILE = constraints/tucana_desp.shift.sdc
FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
# The router's own options for the tree builder come from tools/
TREE_TOOL_OPTIONS ?=
CTS_CLUSTER_SIZE = 8
# The leaves' plan (record ck1_clock_leaves): the largest span of a leaf's
# flip-flops in um, up to which the tree builder fills a leaf, and the slew in
# ns that it aims at on their clock pins at the slow corner. Both empty leave
# the leaves to the tree builder, as in release 2.1, which then aims at
# 92.5 ps.
CTS_CLUSTER_DIAMETER =
CTS_LEAF_SLEW =
# The leaves that drive the registers are sg13g2_buf_4, and the levels above
# them sg13g2_buf_8 and sg13g2_buf_16. With sg13g2_buf_4 allowed at every
# level, the spread-out register file and engine region of release 1.1 took
# an eleventh level and slow stages of 0.19 to 0.27 ns on the deepest branches,
# and the registers were clocked up to 0.29 ns later than in release 1.0.
# Stronger upper levels give release 1.0's insertion delay again, with nine
# levels; leaves of sg13g2_buf_8 as well took more room in the engine region
# and overflowed global routing (record w2_clock_latency).
CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
CTS_SINK_BUFFER = sg13g2_buf_4
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_NDR = none
CLOCK_BALANCE_BUFFER = sg13g2_buf_8
CLOCK_BALANCE_STEP = 0.1
SRAM_CLOCK = core_clk
SRAM_CLOCK_PIN = A_CLK
SRAM_CLOCK_BUFFER = sg13g2_buf_8
# Each macro's clock is brought SRAM_CLOCK_ADVANCE ahead of the registers'
# mean, at most SRAM_CLOCK_TOLERANCE off where a tree net allows. At 135 MHz
# the 512-word reads had 0.26 to 0.47 ns with an aim of 0.4 ns, and every
# write side kept more than 1.4 ns of setup and every read 1.6 ns of hold
# (record g21_grade_baseline), so the aim is 0.55 ns (record g22_grade_closure).
SRAM_CLOCK_ADVANCE = 0.55
SRAM_CLOCK_TOLERANCE = 0.05
SRAM_CLOCK_TRIES = 24
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.1
CLOCK_GATE_CELLS = sg13g2_*lgcp*

# GLOBAL ROUTE
# Capacity cuts on Metal2 and Metal3 leave room for pin access and the rails.
# Metal2 keeps 40% of its tracks: at 35% the register file stayed 2 to 9
# tracks over at the frozen outline, and detailed routing, which the cut
# serves, took seconds and ended clean (record f_closure). Metal4 and Metal5
# keep 90%: their cut only spares the detailed router time, and at 15% one
# vertical gcell edge of the engine region stayed a track over with the
# release 1.1 clock tree (record w2_clock_latency).
MIN_CLOCK_LAYER = Metal3
LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.5 Metal4 0.10 Metal5 0.10
ROUTE_SLACK_LIMIT = 0.1
ROUTE_ITERATIONS = 50
# Routes of the repaired netlist after the incremental update, while each
# lowers the overflow
REROUTE_ROUNDS = 3

# DETAILED ROUTE
DETAIL_ROUTE_THREADS = 8
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10

# ECO
# The last misses are repaired on the routed database. Its margins cover the
# router's extraction against the sign-off's: 8 ps of setup and 13 ps of hold
# between them in run r3.
ECO_SETUP_MARGIN = 0.03
ECO_HOLD_MARGIN = 0.03
# The router's own options for the detailed route of a metal-only ECO come
# from tools/
ECO_ROUTE_TOOL_OPTIONS ?=

# GDS
# The SRAM layouts hold empty placeholder cells of their bit cell kit
GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds)
GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# LAYOUT REPORTS
# The clock report gives the tree's power at the typical corner, where
# sign-off gives the block's
TYPICAL_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# Its gated branches toggle as often as their gates open on the workload
# (make clock-gate-duty)
CLOCK_GATE_DUTY = flow/clock_gate_duty.txt
# Sign-off's extraction of the routed layout, one SPEF a corner
PARASITICS_DIR = $(BUILD)/signoff_par/parasitics
SLOW_SPEF = slow_1p08V_125C.spef
FAST_SPEF = fast_1p32V_m40C.spef
WORST_PATHS_COUNT = 5
# The integrator loop runs from the register file's registers through the
# loop engine's adder back into them
LOOP_REGISTERS = ^u_le[./]u_rf[./]
LOOP_ENGINE = ^u_le[./]
# The discriminator's magnitude sum runs from its second operand register into
# the combined register
COMBINE_FROM = ^u_le[./]u_disc[./]b_q\[
COMBINE_TO = ^u_le[./]u_disc[./]combined_q\[
# Port groups of the port budgets, each a name and its patterns
PORT_INPUTS = samples smp* commands cmd* bus s_axi_* scan scan_in*
PORT_OUTPUTS = commands cmd*,rng* bus s_axi_* scan scan_out*
# Pins of each SRAM's write side
SRAM_WRITE_PINS = address A_ADDR* enable A_MEN,A_WEN,A_REN data A_DIN*,A_BM*
# Endpoints this close to failing count as near in the slack tables (ns)
SLACK_NEAR = 0.2
SRAM_OUTPUT_PIN = A_DOUT
# The specification leaves about 1 ns of the read path for the wire into the
# read register at the macro pins (section Margins), with no buffer planned on
# the read data. Unbuffered, A_DOUT drives at most 64 fF (the SRAM Liberty),
# which is about 350 um of the platform's signal wire at 0.173 fF/um besides
# the register's 3 fF. At that load the pin and the wire take about 0.15 ns of
# the margin, so the pin's limit binds before the time does. Routes run longer
# than the Manhattan span between the pins, so the bound on that span is 300 um.
SRAM_OUTPUT_BOUND = 300
# Units of the placement pictures. A cell takes the first pattern that its
# name matches.
UNIT_PICTURE_LIMIT = 409600
UNIT_PATTERNS = spares=^spare_[0-9]+_ u_sample=^u_sample[./] u_acq=^u_acq[./] u_trk=^u_trk[./] \
  u_le.u_rf=^u_le[./]u_rf[./] u_le=^u_le[./] u_ctrl=^u_ctrl[./]
# Tracking's trace counts its cells in a band of TRACE_BAND above the sum
# banks and in the area below the code memory
TRACE_UNIT = ^u_trk[./]
TRACE_BANKS = ^u_acq[./]u_sums_[0-9]+[./]
TRACE_BAND = 300
TRACE_CODE_MEMORY = ^u_ctrl[./]u_code[./]
TRACE_SNAPSHOT = ^u_acq[./]u_snapshot[./]

# DERIVATIVE
# make VARIANT=v builds the portrait derivative tucana_desp_v from the same
# netlist, with its own settings over these
ifneq ($(VARIANT),)
include flow/settings_$(VARIANT).mk
endif
