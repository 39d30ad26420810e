kind = "block"
kit = "asap7"
cells = 80000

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
macro_mw = { fakeram7_256x32 = 2.0 }

# outline at RTL freeze: the merger's frozen netlist at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 13650
