kind = "block"
kit = "asap7"
cells = 144000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.703
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeregfile_128x64 = 1.1
macro_mw.fakeram7_64x256 = 1.9

[[goal]]
figure = "die_area_um2"
max = 40817
