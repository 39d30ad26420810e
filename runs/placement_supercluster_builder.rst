Placement of supercluster_builder
=================================

We placed the top from its synthesized netlist (3,562 cells of its own, 1,359 flops, netlist sha256 22050ddaa649) with
the placed tiles and merger as abstracts (``make abstract-cluster_tile abstract-cluster_merger layout-supercluster_builder``),
on 4 threads, on 2026-12-23, at SS with ``constraints/supercluster_builder_func.sdc`` and ideal clocks. The abstracts
are the placed partitions, so their port timing has no clock tree and no routed wire yet.

The die is 332.75 x 442.53 um. The tiles stand in a 2 x 2 block with channels of 11.89 um between columns and rows,
u_tile_0 R0, u_tile_1 MY, u_tile_2 MX and u_tile_3 R180, with an 11.88 um strip north of the upper tiles. The merger
sits under u_tile_1, 11.89 um below it, and the bottom row is 89.91 um tall, set by the merger. The top's own cells
fill 4.8% of the core outside the partitions.

====================================== ================= =================
Figure                                 placed            first global route
====================================== ================= =================
worst setup slack (SS)                 -361.1 ps         -382.9 ps
total negative slack                   -63.8 ns          -60.4 ns
overflow                                                 4,217 gcells, 4,207 of them in the upper central channel
====================================== ================= =================

Failing endpoints at placement, by group:

============================== ========= ============
Endpoints                      count     worst (ps)
============================== ========= ============
u_tile_3/scan_in               56        -361.1
u_tile_2/scan_in               56        -358.3
scan_out ports                 112       -322.9
u_reset.tile_rst_n/SI          1         -51.4
u_tile_0/scan_in               1         -1.6
============================== ========= ============

Cause
-----

The tiles are one hardened block, so the mirrored u_tile_2 and u_tile_3 have their south edge, with the feed, cluster
and scan pins, on the die's north edge, about 350 um from the top's region and 440 um from the scan ports on the
south edge. Scan has no register on that path, so neither the 350 ps scan budget in ``func`` nor the tiles' input
budget on scan_in can be met there. The same run with scan ports left untimed in ``func`` reached -3.0 ps after
placement and -7.3 ps at global route.

The feed has one register stage. Placed freely, the upper tiles' feed registers went next to their pins, and the
wire from the reorder logic missed by up to 216 ps. They are now fenced in the channel between the tile rows, under
the pins, which closes the feed, but the logic that follows them fills the upper central channel, where the repeaters
of the upper tiles' cluster wires stand, and global routing overflows there.

=================================== ============= ============= =====================
Run                                 placed WNS    routed WNS    overflow
=================================== ============= ============= =====================
no fence                            -364.3 ps     -338.0 ps     8 gcell edges
feed registers at the crossing      -359.7 ps     -419.6 ps     6,530 gcells
feed registers between tile rows    -361.1 ps     -382.9 ps     4,217 gcells
the same, scan untimed in func      -3.0 ps       -7.3 ps       4,336 gcells
=================================== ============= ============= =====================

Run times
---------

========================= ========
Stage                     seconds
========================= ========
abstracts, tile (3 views) 13.0
abstracts, merger         7.4
floorplan                 1.2
power grid                1.3
scan swap                 1.0
placement and repair      6.4
first global route        11.2
========================= ========

Not checked
-----------

``signoff run --early`` passed lock, placement, exceptions and sdc, and failed constrained
on one endpoint, u_output_stage.merger_data[63], whose input from the merger's out_data[63] has no arc in the merger's
view (the bit is constant in the merger). No clock tree, routing or IR drop has been run at the top.
