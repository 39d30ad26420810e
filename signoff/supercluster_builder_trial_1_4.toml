include = ["signoff/supercluster_builder.limits.toml", "signoff/supercluster_builder.bumps.toml"]
design = "eco/trial_1_4/design.json"
patience = 3

[files]
synth = "build/eco/trial_1_4/build/supercluster_builder/synth/supercluster_builder.v"
def = "build/eco/trial_1_4/build/supercluster_builder/final/supercluster_builder.def"
gds = "build/eco/trial_1_4/build/supercluster_builder/final/supercluster_builder.gds"

# FROZEN DESIGN
# Release 1.4's routed top. The trial takes spare gates, spare flops and the other tie cell of two revision bits into
# use by wires alone, so every cell and fill cell stays where it is, the clock tree keeps its cells and sinks, and the
# layers that the change does not use keep every shape. M1 is not among them: each new connection to a cell's pin is
# a V1 via, which this check counts on M1 as well, though its M1 enclosure lies inside the pin.
[frozen]
start = "build/supercluster_builder/final/supercluster_builder.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# TARGETS OF THE TRIAL
# Twenty-four spare gates and two spare flops, and two revision bits. Each tapped net, each spare output, each spare
# flop's chain link and each island tie net that lost an input is routed again, 52 in all.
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
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56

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
# The committed table, which the hand-off gives, against the one just built from the final DEF (make pin-order)
[[rebuilt]]
committed = "doc/pin_order_supercluster_builder.tsv"
built = "build/eco/trial_1_4/build/handoff_pin_order/supercluster_builder.tsv"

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
