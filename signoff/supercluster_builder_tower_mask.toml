include = ["signoff/supercluster_builder.limits.toml", "signoff/supercluster_builder.bumps.toml"]
design = "eco/tower_mask/design.json"
patience = 3

[files]
synth = "build/eco/tower_mask/build/supercluster_builder/synth/supercluster_builder.v"
def = "build/eco/tower_mask/build/supercluster_builder/final/supercluster_builder.def"
gds = "build/eco/tower_mask/build/supercluster_builder/final/supercluster_builder.gds"

# FROZEN DESIGN
# Release 1.0's routed top. The ECO adds logic, nets, clock and scan sinks and base-layer shapes, so the netlist,
# the logic, the clock tree and the base layers are not kept.
[frozen]
start = "build/supercluster_builder/final/supercluster_builder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# TARGETS OF THE ECO
# From the change before its first run: 32 towers of ten gates and a NAND each (352 cells), the register, 21 cells of
# write, readback and mask distribution logic, and up to 10% more for the buffers that repair adds on long wires.
# Cells already placed never move. The rerouted nets are the 375 that the change touches (320 tower nets, 32 flag
# nets, the register's inputs, the clock and scan enable leaves, the chain link and the readback inputs) and the
# about 380 new ones, with the same 10%.
[[goal]]
figure = "cells_added"
max = 410

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 830

[[mode]]
name = "func"
sdc = ["constraints/supercluster_builder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/supercluster_builder_shift.sdc"]

[[macro]]
name = "cluster_tile"
lef = "build/cluster_tile/abstract_routed/cluster_tile.lef"
gds = "build/cluster_tile/final/cluster_tile.gds"
lib = { slow = "build/cluster_tile/abstract_routed/cluster_tile_SS.lib", typical = "build/cluster_tile/abstract_routed/cluster_tile_TT.lib", fast = "build/cluster_tile/abstract_routed/cluster_tile_FF.lib" }

[[macro]]
name = "cluster_merger"
lef = "build/cluster_merger/abstract_routed/cluster_merger.lef"
gds = "build/cluster_merger/final/cluster_merger.gds"
lib = { slow = "build/cluster_merger/abstract_routed/cluster_merger_SS.lib", typical = "build/cluster_merger/abstract_routed/cluster_merger_TT.lib", fast = "build/cluster_merger/abstract_routed/cluster_merger_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# PIN ORDER
# The committed table, which the hand-off gives, against the one just built from the ECO's final DEF
[[rebuilt]]
committed = "doc/pin_order_supercluster_builder.tsv"
built = "build/eco/tower_mask/build/handoff_pin_order/supercluster_builder.tsv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs in the functional mode: with scan_en held low no scan flop selects them, so their setup is not timed there; equivalence with scan_en low proves that no state depends on them"

[[allow]]
what = "constant_output"
names = ["sc_data[63]"]
reason = "bit 63 is zero in every word of the output stream (supercluster, trailer and readback words); the port keeps the stream's 64-bit width"

# PARTITION POWER FOR THE DROP
# The IR-drop limit assumes 3 mW for each tower-store SRAM and 2 mW for the calibration SRAM. Each partition counts
# at its power budget, its own run's power with its SRAMs at those figures and then some margin (specification,
# "Routing and power"): a tile at most 55 mW, the merger at most 17 mW. The stand-ins' Liberty gives 10.9 and 6.0 mW
# a SRAM, which the partitions' own runs count in full, so a tile meets its budget while its own run reads at most
# 55 + 4 x (10.9 - 3) = 86.6 mW, and the merger while its run reads at most 17 + (6.0 - 2) = 21.0 mW.
[power]
macro_mw.cluster_tile = 55.0
macro_mw.cluster_merger = 17.0
