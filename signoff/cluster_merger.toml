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
