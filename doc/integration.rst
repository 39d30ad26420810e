Integration notes
=================

These notes are for the chip's top-level owner. The block is handed over as a GDS, the two partitions' abstracts, the
pin order of the south edge and the budget tables below. Sizes come from the routed layouts of commit ``1f62c3f`` (runs/route_*.rst).

Outline and partitions
----------------------

===================== ======================= ========================= ====================================
Level                 Size (um)               Utilization at placement  Placement
===================== ======================= ========================= ====================================
supercluster_builder  327.67 x 396.90 (die)   own logic in the channels rectangular outline
cluster_tile          155.79 x 156.06         64% (62% at floorplan)    u_tile_0 R0, u_tile_1 MY,
                                                                        u_tile_2 MX, u_tile_3 R180
cluster_merger        268.81 x 50.76          58% (56% at floorplan)    R0, east end of the bottom row
===================== ======================= ========================= ====================================

The tiles form a 2 x 2 block above a bottom row that holds the merger and, west of it, the top's own logic. The
channels between partitions are at most 12 um wide. The die is larger than the plan's 270 x 350 um because the tile
came out 154 um square at 62%: it holds about 21,000 scan flops against the plan's 12,300.

Every tile pin that the top wires (feed, configuration, reset, clusters, scan) is on the tile's north edge, and the
eta exchange is on its east edge. In every orientation those edges face the centre of the 2 x 2 block, so all four
feeds, the cluster buses and the exchange links meet there. The clock pin is at the tile's north-east corner, at the
centre of the block. The merger's cluster pins are at the middle of its north edge and its clock pin on its south
edge, towards the root.

Pins of the top
---------------

Every top pin is on the south edge, where the link layer abuts. From west to east:

- the scan ports of the chains that end nearer the west (the top's own chains and those of u_tile_0 and u_tile_2,
  in pairs of ``scan_in`` and ``scan_out``), then ``scan_en``,
- ``tower_data[0]`` to ``tower_data[127]``, ``tower_valid``, ``tower_sof``,
- ``sc_data[0]`` to ``sc_data[63]``, ``sc_valid``, ``sc_last``, ``sc_readback``,
- ``sb_ready``, the ``sb_`` flags and ``rst_n``,
- ``clk``, at 163.8 um, the middle of the edge,
- the scan ports of the chains that end nearer the east (the merger's and those of u_tile_1 and u_tile_3).

The exact positions are in the placed DEF (build/supercluster_builder/placed.def) and are checked by
``make check-floorplan-supercluster_builder``.

Budgets
-------

Top-level port budgets (func, against the mean clock arrival at the registers, 0.693 ns, 21 ps setup and 8 ps hold
uncertainty):

============================ ============ ============ ======================= =========
Ports                        input (ns)   output (ns)  driver                  load (fF)
============================ ============ ============ ======================= =========
``tower_*``                  0.0 to 0.245              BUFx4_ASAP7_75t_R       5
``sc_*``                                  0.0 to 0.245 BUFx4_ASAP7_75t_R       5
``sb_*``, ``rst_n``          0.0 to 0.35  0.0 to 0.35  BUFx4_ASAP7_75t_R       10
other ports (func)           0.0 to 0.35  0.0 to 0.35  BUFx4_ASAP7_75t_R       10
every port (shift, 10 ns)    0.0 to 3.0   0.0 to 3.0   BUFx4_ASAP7_75t_R       10
============================ ============ ============ ======================= =========

The partition budgets are in the specification (Partition budgets). They hold for all four tiles and the merger.
The clock latency budget of each partition is 150 to 250 ps of own insertion, with its sinks within 25 ps of its mean,
and the top places every partition's mean and its own registers within 25 ps of one target of about 450 ps.

In ``shift`` the scan enable is timed from its 3.0 ns input delay. The test controller must leave at least one 10 ns
period between a change of ``scan_en`` and the next capture edge.

Abstracts
---------

Each partition's LEF and Liberty views come from ``make abstract-cluster_tile`` and ``make abstract-cluster_merger``
(build/PARTITION/abstract/). Each corner's view (SS, TT, FF) is written in a session of its own from the functional
SDC without its ``set_driving_cell`` line, so the fast view carries the fast clock-to-output and no driver delay is
counted twice. ``make abstract-routed-cluster_tile`` and ``make abstract-routed-cluster_merger`` write the same views from the
routed layouts, with propagated clocks and extracted wires (build/PARTITION/abstract_routed/); the top is routed and
signed off against those. The SRAMs have a typical view only, so every figure that rests on them is an estimate
too.

Power
-----

The supplies are VDD and VSS. Each partition has its grid on M1 to M6 with supply pins on M6. The top joins those
pins through M7 straps on a 5.4 um pitch to a mesh of 2 um M8 straps (6 um pitch) and 2 um M9 straps (seven pairs to
each 50 um) over the whole die.

We assume the chip's bump pads over the block: 16 um pads on a 50 um pitch for each rail, with the columns of the two
rails interleaved half a pitch apart (VDD columns at x = 13.86 + 50 k um and VSS columns at x = 38.86 + 50 k um on the
die, both in rows at y = 23.45 + 50 k um). Three M9 straps of its rail run under each pad. Sign-off feeds the top's
grid at three points on each of those straps under each pad, listed in signoff/supercluster_builder.bumps.toml, which
``make bump-sources`` writes from the top's routed DEF.

The 3% static IR-drop limit is shared as 2.0% at the top and 1.0% in each partition, at 3 mW for each tower-store SRAM
and 2 mW for the calibration SRAM. The stand-in SRAMs' Liberty gives 10.9 and 6.0 mW, which the partitions' own runs
count in full. The top counts each partition at its own run's power with its SRAMs at the assumed figures (tile
52.53 mW, merger 15.43 mW, in signoff/supercluster_builder.toml). The drops are:

=============== ======== ======== ==================================================
Level           VDD      VSS      Run
=============== ======== ======== ==================================================
cluster_tile    0.74%    0.60%    runs/signoff_cluster_tile.rst (SRAMs at Liberty)
cluster_merger  0.58%    0.50%    runs/signoff_cluster_merger.rst (SRAMs at Liberty)
top             1.17%    1.04%    ``--only ir`` on the layout of commit ``1f62c3f``
top             1.87%    1.66%    the same, partitions at their own runs' power
=============== ======== ======== ==================================================

Sign-off draws a partition's current at the middle of each of its pin shapes, not where its own straps meet them, so
the top's figure is pessimistic near the partitions' centre lines.

Reset and start-up
------------------

``rst_n`` is synchronous and needs one cycle low. The block accepts words four cycles after ``rst_n`` rises, which
``sb_ready`` shows. Configuration packets sent before the first event are decoded, so the thresholds, the window table
and the calibration table can be loaded between reset and the first sof. The calibration table has no reset value and
must be loaded before its superclusters are used.
