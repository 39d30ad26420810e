Placement of cluster_tile
=========================

We ran the tile from its synthesized netlist (81,583 cells, 20,450 flops, netlist sha256 56cfdaf68227) through
floorplan, power grid, scan swap, global placement, scan stitching, repair and detailed placement with
``make layout-cluster_tile``, on 4 threads, on 2026-12-23. Timing is at SS with ``constraints/cluster_tile_func.sdc``
and ideal clocks.

The core is 153.95 x 154.17 um at 62.0% (cells after the scan swap, taps and the four tower-store SRAMs). The SRAM
column on the west edge is 140.9 um tall, and the pins need 111.0 um on the north edge and 115.6 um on the east edge,
so at this size the core is square at the target utilization and neither the SRAMs nor the pins set its shape.

====================================== ================= =================
Figure                                 placed            first global route
====================================== ================= =================
worst setup slack (SS)                 +17.4 ps          +7.8 ps
total negative slack                   0                 0
utilization (cells, taps, SRAMs)       63.9%
placed instances                       88,126
overflow                                                 15 gcell edges, 16 tracks
====================================== ================= =================

Repair inserted 1,375 buffers for slew and load and 1,667 for setup, and removed 385. The scan_en tree has 931
buffers in 3 levels. The overflow sits at the middle of the east edge (x 145 to 156 um, y 74 to 79 um), where the eta
exchange pins meet the array, and the router reports free tracks next to every overflowed edge.

Scan
----

An earlier netlist had 19,734 flops for 40 chains, 494 a chain against the limit of 400, and ``check-floorplan`` failed
it. The package now gives 56 chains, and the stitch makes 56 chains of 365 to 366 flops. In a first pass some chains
ended 23 to 38 um from their scan_out pins, because the SRAM column holds the south-west corner and repair moved the
last flops back towards their logic. The scan pins now start east of the SRAM column, and the last flops are drawn
towards their ports and locked through repair. Every last flop is now within 20 um of its port.

======================== ===================== =====================
Rule                     first pass            now
======================== ===================== =====================
chains, longest          40, 494               56, 366
last flop to scan_out    up to 38.4 um         under 20 um
======================== ===================== =====================

Run times
---------

========================= ========
Stage                     seconds
========================= ========
floorplan                 2.5
power grid                1.1
scan swap                 0.9
placement and repair      17.2
picture                   4.2
first global route        5.3
========================= ========

Not checked
-----------

No clock tree, routing, extraction, IR drop or sign-off timing has been run on this layout. ``signoff run --early`` on
the placed DEF passed lock, placement (taps), exceptions and constrained, and failed sdc: the tile's limits give no
``[[timing.port]]`` budgets, so every port delay, driver and load is reported as unlisted.
