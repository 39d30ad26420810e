Release 1.4 layout: the top again, with its clock at the specified arrival
==========================================================================

Release 1.4 lays the top out again from RTL that holds release 1.3's masked flag (revision 5), with the clock fix of
runs/top_clock_arrival.rst: the clock range M6 to M7 at the clock tree and route stages, the clock wire layer M7, and
BUFx4 cells between the clock port and the root buffer until the own registers' estimated mean lies within 10 ps of
450 ps. The partitions were rebuilt from the same scripts and equal release 1.2's fingerprints, wires included, so
their layouts are release 1.2's. Every figure below is from the build of commit ``1dfaa37`` at six layout threads
(run 51 of runs/runs.rst), whose top fingerprint doc/fingerprint_supercluster_builder.txt holds. The top took five
minutes from synthesis to its GDS.

Clock arrival
-------------

The stage logs read::

   root buffers: 1, own registers' mean 448.9 ps against 450 ps
   partition u_merger: pin 310.8 ps and own 148.2 ps against 448.9 ps, 0 buffers
   partition u_tile_0: pin 237.7 ps and own 223.1 ps against 448.9 ps, 3 buffers
   insertion: 1467 pins, mean 451.3 ps, min 447.0 (-4.2), max 476.8 (+25.5)     clock tree stage, estimate
   insertion: 1467 pins, mean 453.0 ps, min 441.4 (-11.6), max 472.7 (+19.7)    route stage, extracted

One root buffer was enough, and the merger needed no balancing buffer. The estimate now reads 1.7 ps under the
extracted mean of the top's registers, where release 1.2's read 26.2 ps over it. The flat run (``make
check-flat-timing``) gives every mean within the specification's ranges, which the check now enforces:

================================ ================= ================= ================= =================
Mean arrival (ps)                release 1.2, SS   release 1.4, SS   release 1.2, FF   release 1.4, FF
================================ ================= ================= ================= =================
own registers, estimate          439.1             451.3             \-                \-
own registers, extracted (flat)  412.9             453.0             268.0             290.8
u_tile_0 to u_tile_3             437.9 to 438.4    464.9 to 465.1    289.4 to 289.6    307.0 to 307.2
u_merger                         433.2             467.3             284.2             308.8
target                           450 +/- 25        450 +/- 25        300 +/- 25        300 +/- 25
================================ ================= ================= ================= =================

The partitions lie 12 to 14 ps after the top's registers at SS. Each was balanced to within 10 ps of the estimate, and
their branches gain a few ps more between estimate and extraction than the top's own. The top's 1,467 sinks are
its 1,361 registers and 106 spare flops.

The check was seen to fail: with the SS target set to 425 ps on the command line it read::

   flat_timing: SS func FAIL insertion_mean_top 453.0 ps, outside 425 +/- 25 ps
   flat_timing: SS func FAIL insertion_mean_u_merger 467.3 ps, outside 425 +/- 25 ps
   flat_timing: SS func FAIL (6 findings)

What the first route was read for
---------------------------------

The trial of the fix had not been carried through the budgets, the shift mode, TT and the clock slew at TT and FF.
On this layout every own check of the top passes:

===================================== ============================ ==================== ====================
Figure                                Limit                        release 1.2 (run 6)  release 1.4
===================================== ============================ ==================== ====================
flow's setup / hold at SS, final      no negative slack            +61.0 / +30.6 ps     +40.1 / +31.9 ps
flow's hold at FF, final              no negative slack            +13.2 ps             +15.2 ps
flat setup / hold, SS, func           no negative slack            +35.2 / +27.8 ps     +30.5 / +27.8 ps
flat hold, FF, func                   no negative slack            +10.5 ps             +10.9 ps
flat, shift, SS and FF                no negative slack            passes               passes
insertion, most, SS / FF              650 ps                       453.9 ps / \-        480.7 / 317.8 ps
skew in a partition, SS               60 ps                        24.3 ps (tile)       24.3 ps (tile)
skew at the port registers, SS / FF   120 ps                       40.4 ps / \-         27.8 / 29.3 ps
top's share into the tiles, SS        at most 400 ps               299.3 ps             365.3 ps
top's share into the tiles, FF        at least 30 ps               32.1 ps              31.5 ps
top's share into the merger, FF       at least 25 ps               31.5 ps              31.9 ps
every other path class, both modes    specification's bounds       within               within
clock slew, SS / TT / FF              80 ps                        55.3 ps at SS        72.1 / 64.0 / 61.4 ps
hold buffers, top's own cells         under 7% of cell area        2.17%                1.81%
SLVT, top's own cells                 at most 35%                  28.1%                28.3%
share cells at partition inputs       only where needed            94                   115
clock cells (tree, balancing, root)   \-                           119, 12, 0           105, 12, 1
router violations                     0                            0                    0
===================================== ============================ ==================== ====================

The tiles' means now lie closer to the top's registers, so a feed from the top reaches a tile later in the cycle. The
share into the tiles at SS rose from 299.3 to 365.3 ps, inside its 400 ps. At FF the route stage's share mend found
115 tile inputs estimated below the 30 ps bound (least 20.0 ps) and gave each a share cell, after which the least
share is 31.5 ps. The trial's estimate of 46 ps at FF without share cells did not hold on this placement. The share
cells go only on the inputs that the mend lists.

At the clock tree stage the top missed setup by 56.4 ps on its own event counter (``events[3]`` to ``events[31]``)
before the route stage's repair, which ended at +42.4 ps on global routes and +40.1 ps on the extracted layout. The
worst clock slew, 72.1 ps at SS, is at a leaf buffer of the own registers, within the 80 ps limit.

The scan chains, floorplan rules and chain ends, the spare census (53 islands, 848 spares, 11.3% of the own cells,
farthest logic cell 20.8 um from an island), revision 5 from the ties, the routed checks at SS and FF and the scan
shift pass on the final layout.

Thread trial
------------

``make top-threads-trial`` lays the top out again at four layout threads in a tree of its own, which links the
partitions' results and copies the top's netlist. The gate refused it::

   fingerprint: supercluster_builder differs from doc/fingerprint_supercluster_builder.txt
     layout_threads  committed 6, built 4
   thread trial: the top at 4 layout threads is refused, as it must be

The four-thread layout had the same instances and the same wires on every layer, so the refusal rests on the recorded
thread count alone. A first version of the trial linked the partitions' folders without more, and make rebuilt the
merger's clock tree stage and the tile's finish stage there, because a stage's stamp names its inputs by path. The
trial now gives make every partition result as an old file and fails if a partition stage runs in its tree. The
partitions rebuilt afterwards equal their fingerprints.

Not run
-------

- Sign-off of release 1.4 is recorded in runs/signoff_release.rst. The layout above was not read with sign-off's own
  timing in this record.
- The clock tree's leaf slew aim, the partitions' trees and the merger's balancing were not changed or read again.
