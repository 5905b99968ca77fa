# Trial of the metal-only ECO stage, function-neutral: an inverter pair from
# spare group 49 between the issue-first stamp's bit 17 and the bus read mux.
# The register keeps its other load, a hold buffer. Routed slack at the mux
# input was 5.62 ns (setup) and 0.55 ns (hold) in layout sp1.
net eco_stamp17_n
net eco_stamp17
connect spare_49_inv_0 A u_ctrl._0284_
connect spare_49_inv_0 Y eco_stamp17_n

# The NAND2 with both inputs joined is the second inverter
connect spare_49_nand2_0 A eco_stamp17_n
connect spare_49_nand2_0 B eco_stamp17_n
connect spare_49_nand2_0 Y eco_stamp17
rewire u_ctrl.u_bridge._1634_ B1 eco_stamp17
