kind = "block"
kit = "asap7"
cells = 52000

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

# link layer, tower stream
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 0.245]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# link layer, supercluster stream
[[timing.port]]
name = ["sc_*"]
modes = ["func"]
output_ns = [0.0, 0.245]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sideband, from and to the distant control block
[[timing.port]]
name = ["sb_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port during scan shift, from the chip's test controller
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_event_interval_cycles"
max = 324

[[goal]]
figure = "bench_latency_cycles"
max = 648

# outline at RTL freeze: the partitions at their utilization, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 130100
