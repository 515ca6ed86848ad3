kind = "block"
kit = "asap7"
cells = 60000

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.703
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.3

[[goal]]
figure = "bench_k8_pixels_per_cycle"
min = 15.2

[[goal]]
figure = "bench_k31_pixels_per_cycle"
min = 3.8

[[goal]]
figure = "die_area_um2"
max = 248285
