Placement of cluster_tile
=========================

We placed the tile from its synthesized netlist (74,657 cells, 21,332 flops, netlist sha256 a0e741c87f85, from the
sources of commit ``6d1ba88``) with ``make layout-cluster_tile route-estimate-cluster_tile``, on 4 threads, on
2026-12-23. Timing is at SS with ``constraints/cluster_tile_func.sdc``, scan flops in, and ideal clocks.

Every pin that the top wires now sits on the north edge, which faces the central channel in every orientation. From
west to east the edge holds the scan pins (east of the SRAM column), the row exchange, the feed, configuration,
reset and cluster pins, and the corner exchange with ``clk`` at the north-east corner, which is the centre of the
2 x 2 block. The eta exchange stays on the east edge and the south edge has no pins. The core is 151.42 x 151.74 um
at 62.0%, set by the area. The north pins need 154.4 um of the 155.74 um edge.

==================================== ============ ============ ============ ============
Figure                               before       pins moved   slew margin  wide nets
==================================== ============ ============ ============ ============
netlist                              56cfdaf68227 a0e741c87f85 a0e741c87f85 a0e741c87f85
worst setup slack, placed            +17.4 ps     +4.7 ps      +9.2 ps      +9.0 ps
worst setup slack, first route       +7.8 ps      -69.3 ps     -68.0 ps     -31.8 ps
total negative slack, first route    0            -6,040 ps    -4,433 ps    -122 ps
worst hold slack, placed                                                    +19.9 ps
overflow (gcell edges, tracks)       15, 16       10, 10       11, 11       16, 16
==================================== ============ ============ ============ ============

Wide nets at the first global route
-----------------------------------

With the new netlist the first global route missed by 69 ps on the accumulator's sums, although placement met. The
worst path starts at a register of ``u_accumulator.select_link`` whose buffer drives 170 loads (114 fF):

::

   170  114.4   21.1   25.6   67.4 v _083303_/Y (BUFx16f_ASAP7_75t_SL)
              407.3  135.7  203.1 v _106803_/A1 (OA332x1_ASAP7_75t_R)

The routed net reaches its far loads with a 407 ps slew, which the placement estimate did not foresee. A slew margin
of 20% and a load margin of 10% in repair alone left it at -68 ps, because the net met its limits at placement.
Repair now also splits nets of more than 32 loads, which brought the first route to -31.8 ps on 14 endpoints, all
partial and own sums of the accumulator. The rest of the misses stay within 5% of the period. Registering the
select and index per group of slots in the RTL would remove the remaining miss.

Scan ends
---------

The chains now start on the free flop nearest their ``scan_in`` pin as well as ending next to ``scan_out``, so that the
top's wire to a tile gets most of the cycle. Repair holds the scan ports 100 ps under their 400 ps budget. In the
abstract the setup of ``scan_in`` at a sharp input slew fell from 29 to 181 ps to 31 ps on every chain. On the worst
``scan_out`` path of the top the tile's arc fell from 174 ps to 125 ps, at about 7 fF. The chains hold 380 to 381 flops, and every first and last flop lies within 20 um of its pin.

Checks
------

``make check-floorplan-cluster_tile`` passes, with the pin sides and the new north-edge order. On the earlier placed
DEF, whose feed and scan pins are on the south edge, it fails pin sides, pin order and scan chain ends, as it should.
``signoff run signoff/cluster_tile.toml --early build/cluster_tile/placed.def`` gave SIGNOFF PARTIAL, with lock,
placement (taps), exceptions, constrained and sdc passed.

Not checked
-----------

No clock tree, detailed routing, extraction, IR drop or sign-off timing has been run on this layout.
