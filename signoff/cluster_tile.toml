include = "signoff/cluster_tile.limits.toml"
design = "designs/cluster_tile.json"

[files]
synth = "build/cluster_tile/synth/cluster_tile.v"
def = "build/cluster_tile/final/cluster_tile.def"
gds = "build/cluster_tile/final/cluster_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_tile_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# TILE BENCH
# The tile alone, with its links answered by the bench, holds each exchange output to the interface's rules in every
# cycle, which the top's bench, at the top's ports alone, cannot see.
[[extra_bench]]
top = "cluster_tile_tb"
files = ["tb/cluster_tile_tb.sv"]
plusargs = ["+seed=1 +tile=0", "+seed=2 +tile=3 +loopback", "+seed=3 +tile=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS
# The specification's partition budgets, one set for every tile and for the merger.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.40]
output_ns = [0.0, 0.40]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# data outputs held until 30 ps after the mean clock arrival
[[timing.port]]
name = ["xchg_*_out*", "cluster_*"]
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
