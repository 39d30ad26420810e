Placement of cluster_merger
===========================

We placed the merger from its synthesized netlist (32,429 cells, 11,818 flops, netlist sha256 e56d0f9f6cb6, with
``out_data`` 63 bits wide) with ``make layout-cluster_merger route-estimate-cluster_merger``, on 4 threads, on
2026-12-23, at SS with ``constraints/cluster_merger_func.sdc``, scan flops in, and ideal clocks.

The merger now lies in the bottom row under both lower tiles, against the die's east edge. It is as low as the
calibration SRAM allows. The SRAM is 42.0 um tall, so the core is 46.44 um tall and, at 56%, 263.41 um wide. The
whole span under the tiles (323.4 um) would need a core 37.8 um tall. Cluster pins sit at the middle of the north
edge, under the central channel, with u_tile_0 and u_tile_2 west of the middle and u_tile_3 and u_tile_1 east of it,
each tile's bits in the order in which its wires leave the centre. The table requests, readback and output stream
cross the west edge to the top's own logic, ``clk`` faces the root on the south edge, and the scan pins sit at the
east end of the south edge, west of the SRAM.

==================================== ================= ================= =================
Figure                               before            slew margin       wide nets
==================================== ================= ================= =================
netlist                              ba3955139a6a      e56d0f9f6cb6      e56d0f9f6cb6
core                                 153.68 x 79.65 um 263.41 x 46.44 um 263.41 x 46.44 um
worst setup slack, placed            +15.5 ps          +24.7 ps          +22.1 ps
worst setup slack, first route       +13.9 ps          +27.8 ps          +24.4 ps
total negative slack                 0                 0                 0
worst hold slack, placed                                                 +23.5 ps
overflow (gcell edges, tracks)       none              1, 1              none
==================================== ================= ================= =================

The wide, low shape did not cost timing. The repair settings are those of the tile (slew and load margins, nets of
more than 32 loads split), and the chains start and end next to their ports as in the tile. The 36 chains hold 328 to
329 flops.

Checks
------

``make check-floorplan-cluster_merger`` passes with the new pin sides (``clk`` on the south edge). On the earlier
placed DEF it fails pin sides and scan chain ends. ``signoff run signoff/cluster_merger.toml --early
build/cluster_merger/placed.def`` gave SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and sdc
passed.

Not checked
-----------

No clock tree, routing, extraction or IR drop has been run.
