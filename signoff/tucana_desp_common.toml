design = "design.json"

# Tool time-outs at twice their default. The limit of the mutant proofs is
# fixed and does not follow this setting.
patience = 2

# The bus clock shares the core clock's source and every other rising edge
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/tucana_desp.v"
def = "$layout/tucana_desp.def"
gds = "$layout/tucana_desp.gds"

[[mode]]
name = "func"
sdc = ["constraints/tucana_desp.func.sdc"]
vars = { CORE_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/tucana_desp.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode routes the raw resets around the synchronisers, and the tester drives them as timed inputs of the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the first stage of its own two-stage synchroniser, u_rst_core or u_rst_axi"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched by location after the first global placement"

# The specification gives scan ports no functional budget. In func mode the
# chain ends are timed as ports of their domain: 4.2 ns for the core chains,
# as for the command and ranging ports, and 7.5 ns for the bus chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Word addresses ignore the two low bits, and requantisation to four bits
# rounds on bit 3, so bits 2 to 0 of each sample never reach a register.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "smp0_i[0]", "smp0_i[1]", "smp0_i[2]", "smp0_q[0]", "smp0_q[1]", "smp0_q[2]",
         "smp1_i[0]", "smp1_i[1]", "smp1_i[2]", "smp1_q[0]", "smp1_q[1]", "smp1_q[2]"]
reason = "the interface ignores the two low address bits, and requantisation (x + 8) >>> 4 depends only on bits 7 to 3 of a sample"

# Power at the typical corner on the workload run, at 120 MHz and at the grade
[[goal]]
figure = "power_mw"
max = 20.0
