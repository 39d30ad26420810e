include = "signoff/cluster_merger.limits.toml"
design = "designs/cluster_merger.json"

[files]
synth = "build/cluster_merger/synth/cluster_merger.v"
def = "build/cluster_merger/final/cluster_merger.def"
gds = "build/cluster_merger/final/cluster_merger.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_merger_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_merger_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS
# The specification's partition budgets, one set for every tile and for the merger. The merger's cluster inputs
# assume 50 ps of the top's wire, the other inputs 30 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.40]
output_ns = [0.0, 0.40]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# data outputs held until 30 ps after the mean clock arrival
[[timing.port]]
name = ["out_*", "rb_*"]
modes = ["func"]
output_ns = [-0.03, 0.40]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["cfg_event"]
reason = "the merger needs only the event number modulo 4, which selects its window-table copy; the top drives the whole number on one event bus"
