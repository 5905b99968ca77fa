# A metal-only ECO on a release is judged by the release's configuration,
# whose [files] read the folder in $layout, against the release's DEF in
# $base. For the trial of the ECO stage (record e1_metal_eco):
#   signoff run signoff/tucana_desp_eco.toml -D layout=build/eco/trial -D base=build/eco/s1_base
include = ["signoff/tucana_desp.toml"]

[vars]
base = "build/layout"

# Every cell stays where the base has it, fill included, and the supply
# straps above the router's top layer stay as drawn. The netlist may change
# only at the cells that the edit list names, and each ECO lists its own.
[frozen]
start = "$base/tucana_desp.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_49_inv_0", "spare_49_nand2_0", "u_ctrl.u_bridge._1634_"]
reason = "the trial's inverter pair: two spares of group 49 take bit 17 of the issue-first stamp, and the bus read mux's input B1 reads their output"
