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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
