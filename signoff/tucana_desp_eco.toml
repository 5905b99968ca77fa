# The metal-only ECO of release 1.3 is judged by the release's configuration,
# whose [files] read the ECO's folder in $layout, against release 1.2's routed
# DEF in $base. make signoff runs it as
#   signoff run signoff/tucana_desp_eco.toml -D layout=build/layout -D base=BASE --only frozen
include = ["signoff/tucana_desp.toml"]

[vars]
base = "build/base/layout"

# Every cell stays where the base has it, fill included, and the supply straps
# above the router's top layer stay as drawn. A functional change cannot keep
# 'logic', so the netlist is kept instead: every cell and connection of the
# base but those named under except, with the clock tree and the ports. The
# equivalence with the release's own RTL is proved by 'equiv' and 'rtl'.
[frozen]
start = "$base/tucana_desp.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # per-chain drop registers, their reset buffers and terms
  "spare_32_flop_0", "spare_32_buf_0", "spare_32_inv_0",
  "spare_24_flop_0", "spare_24_buf_0", "spare_24_nor2_0",
  # ERRORS[5] and ERRORS[6], their reset buffers and set and clear terms
  "spare_49_flop_0", "spare_49_buf_0", "spare_49_nand2_0", "spare_49_ao21_0",
  "spare_48_flop_0", "spare_48_buf_0", "spare_48_nand2_0", "spare_48_ao21_0",
  # read selects, read data of ERRORS[6:5] and ID bits 8 and 9
  "spare_32_mux2_0", "spare_32_ao21_0", "spare_32_xor2_0",
  "spare_24_mux2_0", "spare_24_ao21_0", "spare_24_xor2_0",
  # bridge read-data registers whose D input is rewired
  "u_ctrl.u_bridge.read_data[5]$_DFF_PP0_", "u_ctrl.u_bridge.read_data[6]$_DFF_PP0_",
  "u_ctrl.u_bridge.read_data[8]$_DFF_PP0_", "u_ctrl.u_bridge.read_data[9]$_DFF_PP0_",
  # registers whose reset pin moves from a full reset leaf to a spare buffer on it
  "u_le.ho_delta_q[11]$_DFF_PP0_", "u_le.u_rf.gen_slice[0].gen_entry[2].data_q[7]$_DFF_PP0_",
  "u_ctrl.u_registers.u_issue_first_stamp.value[17]$_DFF_PP0_", "u_ctrl.u_registers.progress_pass[5]$_DFFE_PP0P_",
]
reason = "the edit list of release 1.3 (eco/release_1_3.txt): twenty spare cells of groups 32, 24, 49 and 48 come into use for the two drop registers, the two flags, their read path and the ID bits; four bridge read-data registers take their D input from a spare; four registers take their reset from a spare buffer that replaces them on a reset leaf at the fanout limit"
