Release 1.4 layout: the top again, with its clock at the specified arrival
==========================================================================

Release 1.4 lays the top out again from RTL that holds release 1.3's masked flag (revision 5), with the clock fix of
runs/top_clock_arrival.rst: the clock range M6 to M7 at the clock tree and route stages, the clock wire layer M7, and
BUFx4 cells between the clock port and the root buffer until the own registers' estimated mean lies within 10 ps of
450 ps. The partitions were rebuilt from the same scripts and equal release 1.2's fingerprints, wires included, so
their layouts are release 1.2's. Both runs below were built at six layout threads. The top took five minutes from
synthesis to its GDS.

- Run 51 (commit ``1dfaa37``) passed every own check, but sign-off's electrical check failed the slew at two tiles'
  ``scan_en`` pins.
- Run 52 (commit ``79d4774``) gives each partition's ``scan_en`` pin a buffer of its own and is the release's
  layout, whose fingerprint doc/fingerprint_supercluster_builder.txt holds. A build in a second build folder gave the
  same final DEF byte for byte.

Clock arrival
-------------

The stage logs of run 52 read::

   root buffers: 1, own registers' mean 461.2 ps against 450 ps
   partition u_merger: pin 308.1 ps and own 148.2 ps against 461.2 ps, 0 buffers
   partition u_tile_0: pin 237.5 ps and own 223.1 ps against 461.2 ps, 3 buffers
   insertion: 1467 pins, mean 461.4 ps, min 457.7 (-3.7), max 472.2 (+10.7)     clock tree stage, estimate
   insertion: 1467 pins, mean 464.1 ps, min 448.0 (-16.1), max 481.8 (+17.7)    route stage, extracted

One root buffer was enough in both runs. With it the own registers' estimate read 448.9 ps in run 51 and 461.2 ps in
run 52; the mean before it is not logged. The estimate now reads
2.7 ps under the extracted mean of the top's registers, where release 1.2's read 26.2 ps over it. The flat run
(``make check-flat-timing``) gives every mean within the specification's ranges, which the check now enforces:

================================ =============== =============== =============== =============== ===============
Mean arrival (ps)                release 1.2, SS run 51, SS      run 52, SS      release 1.2, FF run 52, FF
================================ =============== =============== =============== =============== ===============
own registers, estimate          439.1           451.3           461.4           \-              \-
own registers, extracted (flat)  412.9           453.0           464.2           268.0           302.0
u_tile_0 to u_tile_3             437.9 to 438.4  464.9 to 465.1  462.0 to 462.1  289.4 to 289.6  304.5 to 304.6
u_merger                         433.2           467.3           463.5           284.2           304.5
target                           450 +/- 25      450 +/- 25      450 +/- 25      300 +/- 25      300 +/- 25
================================ =============== =============== =============== =============== ===============

In run 51 the partitions lay 12 to 14 ps after the top's registers at SS, and in run 52 within 2.2 ps of them. Each
partition is balanced to within 10 ps of the estimate. The top's 1,467 sinks are its 1,361 registers and 106 spare
flops.

The check was seen to fail on run 51: with the SS target set to 425 ps on the command line it read::

   flat_timing: SS func FAIL insertion_mean_top 453.0 ps, outside 425 +/- 25 ps
   flat_timing: SS func FAIL insertion_mean_u_merger 467.3 ps, outside 425 +/- 25 ps
   flat_timing: SS func FAIL (6 findings)

Scan enable at the tiles
------------------------

Sign-off of run 51 (electrical, SS, in both modes) read::

   fail slew/func/SS: 2 pins over; worst u_tile_3/scan_en 0.2771 ns (at most 0.2447), u_tile_1/scan_en 0.2746 ns (at most 0.2447)

The scan enable tree is built by location at placement and kept from repair, and its leaf groups take up to 24 pins.
In run 51 tiles 1 and 3 fell into one group with seven flops, whose BUFx4 drove them over 75.9 um of wire. Tiles 0 and
2 and the merger had short nets. Each partition's ``scan_en`` pin now gets a buffer of its own beside it, which joins
the tree as a leaf. The partitions have no partition pins, so their trees are unchanged, and they rebuilt to their
fingerprints. Run 52 passes the electrical check.

What the first route was read for
---------------------------------

The trial of the fix had not been carried through the budgets, the shift mode, TT and the clock slew at TT and FF.
On run 52 every own check of the top passes:

===================================== ============================ ==================== ====================
Figure                                Limit                        release 1.2 (run 6)  release 1.4 (run 52)
===================================== ============================ ==================== ====================
flow's setup / hold at SS, final      no negative slack            +61.0 / +30.6 ps     +58.4 / +29.4 ps
flow's hold at FF, final              no negative slack            +13.2 ps             +12.5 ps
flat setup / hold, SS, func           no negative slack            +35.2 / +27.8 ps     +37.3 / +27.8 ps
flat hold, FF, func                   no negative slack            +10.5 ps             +10.9 ps
flat, shift, SS and FF                no negative slack            passes               passes
insertion, most, SS / FF              650 ps                       453.9 ps / \-        481.8 / 315.2 ps
skew in a partition, SS               60 ps                        24.3 ps (tile)       24.3 ps (tile)
skew at the port registers, SS / FF   120 ps                       40.4 ps / \-         20.4 / 16.5 ps
top's share into the tiles, SS        at most 400 ps               299.3 ps             304.6 ps
top's share into the tiles, FF        at least 30 ps               32.1 ps              45.9 ps
top's share into the merger, FF       at least 25 ps               31.5 ps              34.9 ps
every other path class, both modes    specification's bounds       within               within
clock slew, SS / TT / FF              80 ps                        55.3 ps at SS        59.1 / 52.8 / 51.5 ps
hold buffers, top's own cells         under 7% of cell area        2.17%                1.73%
SLVT, top's own cells                 at most 35%                  28.1%                27.6%
share cells at partition inputs       only where needed            94                   0
clock cells (tree, balancing, root)   \-                           119, 12, 0           113, 12, 1
global route overflow, edges          \-                           none                 1, by 1 track
router violations                     0                            0                    0
===================================== ============================ ==================== ====================

With the tiles' means close to the top's registers, the route stage's share mend estimated the least tile input at
21.9 ps at FF, but every such input lacked the 50 ps of setup slack at SS that a share cell needs, so none was given
one. ``make check-budgets`` reads the least share into the tiles at FF as 45.9 ps, against 30 ps. In run 51, whose
tiles lay 12 ps later, the mend gave 115 inputs a share cell, and the least share was 31.5 ps. The trial's estimate of
46 ps at FF without share cells held in run 52.

Run 52 has 8,663 own cells against run 51's 7,514, since repair buffered more (1,559 load and 831 rebuffer cells
against 917 and 274). At its clock tree stage the top missed setup by 45.6 ps at SS, on a tile's scan output, before
the route stage's repair, which ended at +9.9 ps on global routes and +58.4 ps on the extracted layout.

The scan chains, floorplan rules and chain ends, the spare census (53 islands, 848 spares, farthest logic cell within
the 25 um rule), revision 5 from the ties, the spare pin access (2,658 pins), the routed checks at SS and FF and the
scan shift pass on the final layout.

Thread trial
------------

``make top-threads-trial`` lays the top out again at four layout threads in a tree of its own, which links the
partitions' results and copies the top's netlist. The gate refused it::

   fingerprint: supercluster_builder differs from doc/fingerprint_supercluster_builder.txt
     layout_threads  committed 6, built 4
   thread trial: the top at 4 layout threads is refused, as it must be

On run 51 the four-thread layout had the same instances and the same wires on every layer, so the refusal rests on the recorded
thread count alone. A first version of the trial linked the partitions' folders without more, and make rebuilt the
merger's clock tree stage and the tile's finish stage there, because a stage's stamp names its inputs by path. The
trial now gives make every partition result as an old file and fails if a partition stage runs in its tree. The
partitions rebuilt afterwards equal their fingerprints.

Not run
-------

- Sign-off of release 1.4 is recorded in runs/signoff_release.rst. The layout above was not read with sign-off's own
  timing in this record.
- The clock tree's leaf slew aim, the partitions' trees and the merger's balancing were not changed or read again.
