# Every cell stays where the base has it, fill included, and the supply straps
# above the router's top layer stay as drawn. A functional change cannot keep
# 'logic', so the netlist is kept instead: every cell and connection of the
# base but those named under except, with the clock tree and the ports. The
# equivalence with the release's own RTL is proved by 'equiv' and 'rtl'.
[frozen]
start = "$base/tucana_desp.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
