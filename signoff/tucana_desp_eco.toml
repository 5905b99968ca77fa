# A metal-only ECO is judged by the release's configuration, whose [files]
# read the ECO's folder in $layout, against the routed DEF of its base in
# $base. The cells that its edit list changes are excepted in the file that
# $edits names, which each edit list has beside it. make eco-frozen runs
#   signoff run signoff/tucana_desp_eco.toml -D layout=ECO_DIR -D base=ECO_BASE -D edits=FROZEN.toml --only frozen
# On release 2.1's base an ECO must meet both speed grades, so make eco-timing
# runs the timing group twice, with -D grade=135 and -D grade=120 each in its
# own --out, and fails unless both runs end PARTIAL with every check passed.
# Without -D grade a run times the specified 120 MHz alone.
include = ["signoff/tucana_desp.toml", "$edits"]

[vars]
base = "build/layout"
edits = "tests/eco/trial_frozen.toml"

# Every cell stays where the base has it, fill included, and the supply straps
# above the router's top layer stay as drawn. A functional change cannot keep
# 'logic', so the netlist is kept instead: every cell and connection of the
# base but those named under except, with the clock tree and the ports. The
# equivalence with the release's own RTL is proved by 'equiv' and 'rtl'.
[frozen]
start = "$base/tucana_desp.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
