Placement of supercluster_builder
=================================

We placed the top from its synthesized netlist (3,555 cells of its own, 1,357 flops, netlist sha256 4d184d23382b,
``FEED_STAGES`` = 1, ``sc_data[63]`` tied low) with the placed tile (a0e741c87f85) and merger (e56d0f9f6cb6) as
abstracts, by ``make layout-supercluster_builder route-estimate-supercluster_builder``, on 4 threads, on 2026-12-23,
at SS with ``constraints/supercluster_builder_func.sdc``, scan flops in, and ideal clocks. The abstracts are placed
partitions, so their port timing has no clock tree and no routed wire yet.

Cause of the earlier miss
-------------------------

In the earlier layout the mirrored u_tile_2 and u_tile_3 had their feed, cluster and scan pins on the die's north
edge, 350 to 440 um from the top's region and the scan ports. The scan paths have no register, and the worst missed
by 361 ps at placement. Fencing the upper tiles' feed registers in the channel between the tile rows closed the feed
but overflowed the first global route there (4,217 gcells).

Fix
---

- Every tile pin that the top wires is now on the tile's north edge, which faces the central channel in every
  orientation. The feeds of all four tiles reach the centre of the block on mirror-symmetric paths, and the feed
  registers need no fence (the fence script is gone).
- The upper tiles need no strip at the die's north edge, and the merger spans the bottom row east of the top's own
  logic, as low as its SRAM allows. The die shrank from 332.75 x 442.53 um to 327.67 x 396.90 um (11.7% less area).
  The bottom row is 56.70 um tall, with a 5.94 um strip along the south edge for the ingest and the wires to the pins.
- The partitions' chains start and end next to their scan pins. The tile's ``scan_in`` setup is about 31 ps (up to
  181 ps before), and on the worst ``scan_out`` path its arc is 125 ps (174 ps before).
- Each of the 448 wires between a scan port and a tile gets two BUFx12f buffers, kept from repair, in the channel
  under the lower tiles and in the central channel beside the tile pin. The wire between them crosses a lower tile on
  M7, the only layer free there. In the first global route's guides 85% of the length of these wires is on M7.

Runs
----

==================================== ============= ============= ============= =============
Figure                               before        pins moved    3 x BUFx16f   2 x BUFx12f
==================================== ============= ============= ============= =============
die (um)                             332.75 x      327.67 x      327.67 x      327.67 x
                                     442.53        396.90        396.90        396.90
worst setup slack, placed            -361.1 ps     -3.9 ps       -105.2 ps     +4.0 ps
total negative slack, placed         -63.8 ns      -13.6 ps      -29.6 ns      0
worst setup slack, first route       -382.9 ps     +5.1 ps       -106.4 ps     +18.2 ps
total negative slack, first route    -60.4 ns      0             -24.3 ns      0
worst hold slack, placed                                                       +2.2 ps
overflow (gcell edges, tracks)       4,217 gcells  106, 106      124, 129      115, 118
==================================== ============= ============= ============= =============

With the pins moved and repair left to buffer the scan wires, the worst paths were the scan outputs of u_tile_3, at
-3.9 ps placed. Repair had built the wires from BUFx2 to BUFx8 cells, and the hop over a lower tile cost up to 180 ps
after the first route. A third strong buffer beside each port crowded 224 BUFx16f cells into each end of the strip
along the south edge. Detailed placement pushed the ingest apart, and the path from ``u_ingest.word_valid`` to the
feed registers missed by 105 ps. The buffers beside the ports were dropped, and BUFx12f cells proved enough.

Scan paths in the final layout, worst slack by group:

====================================== ============ ============
Endpoints                              placed       first route
====================================== ============ ============
``scan_out`` ports                     +4.0 ps      +47.5 ps
tile ``scan_in`` pins                  +70.6 ps     +89.6 ps
merger ``scan_in`` pins                +237.2 ps    +236.5 ps
====================================== ============ ============

The feed needs no second register stage. The tile feed pins have 283 ps to spare after the first route. The worst
path of the final first route runs from the ingest to the feed registers of u_tile_1 and u_tile_3 near the centre
(``u_feed.data_stage``), at +18.2 ps. A second stage near the centre would split that 340 um path, if the clock tree
or detailed routing takes more than that. The merger's cluster inputs have +32.8 ps and the exchange inputs +67.2 ps
after the first route.

The overflow lies where the feed and cluster wires of u_tile_0 and u_tile_2 turn from the column channel into the
row channel (x 150 to 160 um, y 220 to 230 um), by 1 to 3 tracks an edge, and the router reports free tracks next to
every overflowed edge.

Checks
------

``make check-floorplan-supercluster_builder`` passes, with a new check that every tile pin lies on a tile edge facing
the centre of the block (10,400 pins) and the merger's gap to both lower tiles. The scan port check now follows a
port's drivers or loads alone. It had counted a chain end's functional load in the merger as the chain's owner. On
the earlier placed DEF and abstracts the check fails the tile pin sides (1,344 pins away from the centre) and the
scan chain ends. ``signoff run signoff/supercluster_builder.toml --early build/supercluster_builder/placed.def`` gave
SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed. Constrained no longer fails
on the merger's bit 63, which is gone.

Not checked
-----------

No clock tree, detailed routing, extraction or IR drop has been run at the top, and the abstracts hold no routed
wire of the partitions.
