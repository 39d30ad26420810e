kind = "block"
kit = "asap7"
cells = 128000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.693
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# outline at RTL freeze: the tile's frozen netlist at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 24320
