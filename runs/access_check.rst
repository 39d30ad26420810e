Spare pin access check
======================

A metal-only change takes spare cells into use and routes only the changed nets, with every other net held as fixed
metal. It stops where held wires shut in a pin that it needs, as the output of one spare NOR2 was in release 1.3's
metal-only stage ("Release 1.3: the metal-only stage", section "Run 48: the set condition registered").
``make check-access-LEVEL`` looks for such pins on a level's final layout before a change needs them.

Method
------

flow/check_access.tcl reads the final layout, at the top with the partitions' routed views, and holds the nets as the
metal-only stage does. The holding code is the proc in flow/hold_nets.tcl, which copies each net's wires into special
wires and makes the net special. The pins checked are every signal pin of every spare gate and spare flop
(``spare_<island>_<kind>``, the island's input tie aside) and, at the top, the output of the free tie cell of each
revision pair, the one without a load.

The pins are read in two rounds:

- Round 1 releases the island tie nets and removes their wires. Each floating output gets a net that it shares with
  one other floating output, half the sorted list away and so in another island. Every other net is held. This round
  reads the gate pins, the flops' D pins and the free tie cells.
- Round 2 also releases the nets on the spare flops' CLK, SE, SI and QN pins, and reads those pins.

In each round the released nets are routed, and the detailed router's access step is read back from the session's
log. Before its first wire the router looks for an access point on every pin of the nets that it routes, lists each
pin without one and stops. The route after that step is cut short with ``-droute_end_iter 0``. A run that lists pins
is repeated with those pins taken off their nets until the router passes the step, so that a list cut short by the
router is completed. The check fails on any checked pin without access, on a log line about access points that it
cannot read, on a router stop for any other reason, and where it finds no spare cell, or no free tie cell at the top.

The router's ``pin_access`` command was tried first and is not used. It gives access points per cell master and
orientation. With M2 laid over the Y pin of spare_0_nor2x1 in the merger, it still gave that pin its 11 access points,
where the detailed router's step found none.

Runs
----

``make check-access-all`` ran at 4 threads (``ACCESS_THREADS``), one level at a time, with the final DEFs taken as they
stand (make's ``-o``). Each level's .odb is named by the first 12 digits of its sha256. The time is the session's own,
from its start to its verdict, and the whole target took 45 s.

==================== ============================== ====== ===== ========= ===== ============== ======
Level                Final layout                   Gates  Flops Free ties Pins  Without access Time
==================== ============================== ====== ===== ========= ===== ============== ======
cluster_tile         release 1.2, 82459987e64f      784    112   \-        2800  0              21.4 s
cluster_merger       release 1.2, f74e532d948d      336    48    \-        1200  0              6.0 s
supercluster_builder release 1.4, 24ac15cf5dc1      742    106   8         2658  0              17.9 s
==================== ============================== ====== ===== ========= ===== ============== ======

Every pin of the three layouts has an access point, so no pin is listed. Earlier runs of the same layouts took
23.4 s, 6 to 9 s and 21.0 s. Round 1 held 91,716 nets with 1,773,762 shapes at the tile, 39,329 with 726,187 at the
merger and 12,240 with 210,157 at the top. All 8 revision pairs of the top have exactly one free tie cell.

Fault trial
-----------

``make check-access-fault`` checks the merger's final layout, writes a copy with M2 laid over every M1 shape of
spare_0_nor2x1/Y as a special wire of the nearest routed net, and checks the copy. It passes only where the layout
passes and the copy fails on that pin alone. It took 12 to 14 s::

   check_access fault trial: cluster_merger clean PASS as expected
   check_access: fault: metal of net _30717_ over 3 shapes of spare_0_nor2x1/Y at 12.906 14.040 um, in build/cluster_merger/access/fault/copy/fault.odb
   check_access: without access: spare_0_nor2x1/Y (NOR2x1_ASAP7_75t_R) at 13.106 14.157 um, round 1, held nets near: _10113_ (M2 VIA23), _30717_ (M2)
   check_access: cluster_merger FAIL pins 1200, without access 1 (1 spare pins without access)
   check_access fault trial: cluster_merger spare_0_nor2x1/Y FAIL as expected
   check_access fault trial: cluster_merger PASS

The trial was seen to fail with ``ACCESS_FAULT_PIN=spare_12_flop_0/D``, a pin that the laid metal does not shut in.
The same fault step made further copies of the merger, each with every metal shape of the pin covered by the layer
above:

========================================================= ===== ===============================================
Covered pins                                              Round Check on the copy
========================================================= ===== ===============================================
spare_7_aoi22x1/B2                                        1     FAIL on that pin alone
spare_10_tiehix1/H                                        1     FAIL on that pin alone
spare_11_tielox1/L                                        1     FAIL on that pin alone
spare_20_xor2x2/Y                                         1     FAIL on that pin alone
spare_12_flop_0/CLK                                       2     FAIL on that pin alone
spare_12_flop_0/D, SE or SI, one a copy                   1, 2  PASS
spare_0_nor2x1/Y, spare_3_invx1/A, spare_9_and2x2/Y and   1, 2  FAIL on all four, each round run twice
spare_5_flop_1/QN in one copy
========================================================= ===== ===============================================

The flop's D, SE and SI pins each have a part on M2. With M3 laid over it the router still enters the pin along M2,
so a single layer of held metal over such a pin does not shut it in.

Not checked
-----------

- Release 1.2's top, on which release 1.3's stage met the shut-in NOR2 output, is no longer built here. The check has
  therefore not met a pin shut in by the layout's own held wires, only pins under laid metal.
- A floating output is read on a net shared with another spare's output in another island. One copy read with the
  partner in the same island gave the same verdict, and no other partners were tried.
- Round 2 reads the flops' CLK, SE, SI and QN pins with the tie nets and the other flops' nets released as well, so
  wires of those nets do not count against these pins.
- Held wires lose their non-default spacing as special wires, as in the metal-only stage, so a pin beside a clock
  wire is judged at the default spacing.
- The loaded tie cell of each revision pair and the islands' input ties are not checked. Spares that a change has
  taken into use are read like the others.
- Pins on released nets other than the checked ones are listed as notes and do not fail the check. None were listed.
- Only the access step is read. Whether the router then completes a route to each pin is not checked.
