kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["cmd*", "rng*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_update_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_handover_cycles"
max = 16

[[goal]]
figure = "bench_pass_cycles"
max = 2060

# The portrait derivative keeps the specification's bars: the same clocks,
# budgets, layers, IR share and bench figures. Its outline is derived at 52%
# utilisation like the standard macro's, and this ceiling is the standard
# macro's, from the same function and the same eight SRAMs.
[[goal]]
figure = "die_area_um2"
max = 3041700
