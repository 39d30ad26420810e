Placement of cluster_merger
===========================

We ran the merger from its synthesized netlist (32,454 cells, 11,818 flops, netlist sha256 ba3955139a6a) with
``make layout-cluster_merger``, on 4 threads, on 2026-12-23, at SS with ``constraints/cluster_merger_func.sdc`` and ideal
clocks.

The merger is as wide as a tile, since it lies under u_tile_1, so its core is 153.68 x 79.65 um at 56.0%. The
calibration SRAM stands on the east edge, unmirrored, with its pins facing west into the logic.

====================================== ================= =================
Figure                                 placed            first global route
====================================== ================= =================
worst setup slack (SS)                 +15.5 ps          +13.9 ps
total negative slack                   0                 0
utilization (cells, taps, SRAM)        57.4%
placed instances                       35,100
overflow                                                 none reported
====================================== ================= =================

Repair inserted 374 buffers for slew and load and 432 for setup. The scan_en tree has 546 buffers in 3 levels.

Scan
----

The first netlist's 11,801 flops in 16 chains gave 738 a chain, and ``check-floorplan`` failed it. With the 36 chains
that the package now gives, the chains hold 328 to 329 flops, and every last flop is within 20 um of its scan_out pin.

Run times
---------

========================= ========
Stage                     seconds
========================= ========
floorplan                 1.0
power grid                0.8
scan swap                 0.7
placement and repair      9.1
first global route        1.7
========================= ========

Not checked
-----------

No clock tree, routing, extraction or IR drop has been run. ``signoff run --early`` passed lock, placement, exceptions
and constrained, and failed sdc for the same reason as the tile: the merger's limits list no port budgets.
