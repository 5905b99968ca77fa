# THE PORTRAIT DERIVATIVE, tucana_desp_v
# Settings of make VARIANT=v over flow/settings.mk, whose values stay the
# standard macro's. The plan is in the specification, section Floorplan,
# Portrait derivative, and its trials in record vf1_derivative_floorplan.

# PLATFORM
# The flow times the cells with sign-off's Liberty, the platform's copy, on
# which long paths are about 2.5% quicker than on the kit's. On one floorplan
# the kit's Liberty took 10,150 um2 more function area to global route (trials
# vt20 and vt21), and the derivative has about 1% of area and power to spare.
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# FLOORPLAN
# Derived by make outline from the routed area of trial vt26 at the first
# outline (1,500.96 x 1,950.48 um): 867,318 um2 of standard cells, spares
# included, at 52% of the core less the keep-out and its halo, 3,094 sites by
# 511 rows, both rounded down (specification, section RTL freeze)
DIE_AREA = 0 0 1505.28 1954.26
CORE_AREA = 10.08 11.34 1495.20 1942.92
DIE_SHAPE = portrait
ROUTED_CELL_AREA = 867318
# Release 2.1's keep-out in microns from the core's corner (493.44 x 453.60 um
# from the die's). Its halo is 22 sites wide: at 21 sites (10.08 um) its east
# edge fell 0.48 um short of a gcell boundary, and that gcell column kept no
# horizontal track beside the halo (trial vt6).
KEEPOUT_CORNER = northwest
KEEPOUT_WIDTH_UM = 483.36
KEEPOUT_HEIGHT_UM = 442.26
KEEPOUT_HALO = 10.5

# MACROS
MACRO_ARRANGEMENT = portrait
# The channel between the last sum bank's pins, facing north, and the
# snapshot's, facing south, meet at their corners. At a lift of 240 um that
# corner kept 7 to 10 tracks over in every further round with release 2.3's
# netlist (trial rx3), 260 um still 8 (rx5), and 280 um cleared it (rx6).
SNAPSHOT_LIFT = 280
# The code memory's southwest corner from the core's. Wires between the lanes
# and tracking pass it on both sides, and its east edge stands 4.3 um east of a
# TopMetal1 strap, whose via stacks to the rails took a third of the vertical
# tracks beside its northeast corner when they stood just outside it (vt16).
CODE_MEMORY_X = 76.64
CODE_MEMORY_Y = 560
CODE_MEMORY_ORIENT = R0
# The partial blockage covers the memory's whole east end
CODE_CORNER_REACH = 160

# PLACE
# The engine's region stays at 0.40, since 0.38 raised the overflow to 54
# tracks on the derivative's outline (trial rx4).
CLUSTER_DENSITY = 0.40
# At 0.55 the wires past the code memory's east end kept 2 to 10 tracks over
# in every trial (vt20, vt24, vt25); at 0.52 the further rounds cleared them (vt26)
PLACE_DENSITY = 0.52

# PINS
# The placer put them on these stretches of their edges in layout vd1, at the
# derived outline, and the derivative keeps vd1's positions (written by
# scripts/pin_positions.py). Positions fix the order, so no order is given.
PIN_POSITIONS = flow/pin_positions_v.txt
PIN_ORDER =
PIN_EDGES = south:1120-1480=smp*,clk,rst_n west:20-1470=cmd*,rng* \
  east:20-1930=s_axi_*,axi_clk,axi_rst_n,test_mode,scan_*

# CLOCK TREE
# The tree builder's own leaves. The leaves' plan of record ck1_clock_leaves
# (CTS_CLUSTER_DIAMETER 180, CTS_LEAF_SLEW 0.12) saved 0.64 mW on release
# 2.1's placement, but on the derivative's it cut the core clock's leaves
# from 1,234 to 1,203 and raised the tree's power at 135 MHz from 6.81 to
# 7.09 mW (layouts vd2 and vd3).

# GLOBAL ROUTE
# Metal2 keeps half its tracks, and Metal4 and Metal5 95%. The wires between
# the two halves of the die pass the code memory's east end, where the
# standard macro's 40% and 90% left 2 to 10 tracks over in the trials, and 45%
# still 2 in layout vd2. The partial blockage keeps cells there at 30%, so
# their pins need less of Metal2.
LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.5 Metal4 0.05 Metal5 0.05
# Each further round lowered the overflow (6, 5, 3, 2) when three ran out (vt20)
REROUTE_ROUNDS = 6

# LAYOUT REPORTS
PARASITICS_DIR = $(BUILD)/signoff_par_v/parasitics
