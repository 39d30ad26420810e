include = ["signoff/supercluster_builder.limits.toml", "signoff/supercluster_builder.bumps.toml"]
design = "eco/revision_4/design.json"
patience = 3

[files]
synth = "build/eco/revision_4/build/supercluster_builder/synth/supercluster_builder.v"
def = "build/eco/revision_4/build/supercluster_builder/final/supercluster_builder.def"
gds = "build/eco/revision_4/build/supercluster_builder/final/supercluster_builder.gds"

# FROZEN DESIGN
# Release 1.2's routed top. The trial moves the inputs of the readback gates from one kept tie cell to the other,
# so every cell and fill cell stays where it is and only wires change.
[frozen]
start = "build/supercluster_builder/final/supercluster_builder.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# TARGETS OF THE TRIAL
# Revision 3 to 4 changes bits 0, 1 and 2. Each bit's load leaves one tie net for the other, so six nets change,
# and the router may rewire a neighbour or two while it clears its spacing violations.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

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
