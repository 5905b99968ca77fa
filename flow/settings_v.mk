# THE PORTRAIT DERIVATIVE, tucana_desp_v
# Settings of make VARIANT=v over flow/settings.mk. The standard macro's
# values there stay as they are; every setting that differs for the
# derivative stands here. Its plan is in the specification, section
# Floorplan, Portrait derivative.

# FLOORPLAN
# First outline, before its derivation: about 2.93 mm2 at 1.3:1 portrait,
# 3,085 sites by 510 rows
DIE_AREA = 0 0 1500.96 1950.48
CORE_AREA = 10.08 11.34 1490.88 1939.14
DIE_SHAPE = portrait
# Release 2.1's routed standard-cell area (layout g7), until the derivative's
# own routed area replaces it
ROUTED_CELL_AREA = 869000
# The frequency synthesizer's corner: release 2.1's keep-out in microns, from
# the core's corner (493.44 x 453.60 um from the die's)
KEEPOUT_CORNER = northwest
KEEPOUT_WIDTH_UM = 483.36
KEEPOUT_HEIGHT_UM = 442.26

# MACROS
MACRO_ARRANGEMENT = portrait
# The snapshot memory stands this far above the core's bottom edge, over the
# sample gap, with the sample path beneath it
SNAPSHOT_LIFT = 240
# The code memory's bottom edge above the core's bottom edge, between the
# lanes' band and tracking, and the way its pins face
CODE_MEMORY_Y = 700
CODE_MEMORY_ORIENT = R0

# PINS
# Not yet fixed: the placer puts them on these stretches of their edges
PIN_POSITIONS =
PIN_ORDER =
PIN_EDGES = south:1120-1480=smp*,clk,rst_n west:20-1470=cmd*,rng* \
  east:20-1930=s_axi_*,axi_clk,axi_rst_n,test_mode,scan_*

# CLOCK TREE
# The leaves' plan of record ck1_clock_leaves: leaves of up to eight
# flip-flops within 180 um, aimed at 120 ps at the slow corner
CTS_CLUSTER_DIAMETER = 180
CTS_LEAF_SLEW = 0.12
