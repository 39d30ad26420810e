Release 1.2 layout: spares, revision ties, chain ends and feed shares
======================================================================

Release 1.2 lays out every level again with spare islands and the revision's tie pairs (specification, Spare cells and
revision). These are the builds that decided the settings, all at six layout threads from the committed scripts of
the commits named, each level rebuilt to its GDS in four to six minutes.

Spare islands
-------------

The first build (pitch 22 um at the tile, 24 um at the merger, 30 um at the top, islands only in squares that held
logic at global placement) gave:

=============== ============== ================ ====================================================================
Level           Islands        Final share      Finding
=============== ============== ================ ====================================================================
cluster_tile    49 (7 x 7)     0.89%            1.00% at placement, but the clock tree, repair and hold buffers add
                                                about 9,400 cells
cluster_merger  22 (11 x 2)    0.93%            within the bound, under 1%
top             27             \-               the scan wire buffers, placed after the islands, sat 154.9 um from
                                                the nearest island
=============== ============== ================ ====================================================================

The tile's squares became 21.6 x 19.0 um (7 x 8) and the merger's 22.0 x 23.2 um (12 x 2), which give 1.02% of the
final cells at both. At the top the scan wires are now buffered before the islands are placed. Three squares still held
logic without an island (scan enable tree buffers and repair buffers, 42.6 um away), so a square now also gets an island
where 2% of it is free of blocks. The top has 53 islands, 848 spares, 11.1% of its own cells, and its farthest logic
cell lies 20.9 um from an island.

The first build with revision ties kept two of the sixteen: the script matched the instance names without the
backslashes that the database keeps in them, so the stitch removed the eight unloaded ties and repair merged six of the
loaded ones. The names are now matched with the escapes taken out, every pair is kept and placed beside its readback
gate (at most 0.8 um apart, at most 0.9 um from the gate), and the spare check reads revision 3 from the connections.

The spare flops are not kept from optimization, since hold repair must be free to buffer their chain links. Repair sized
one of the tile's and two of the top's to SDFHx2, and the spare check takes any drive of the scan flop. The tile's
final layout also had one scan enable net split by repair with an inverter pair, which the floorplan rule, following
buffers only, read as a broken tree (6,912 of 22,238 enable pins reached). Both the floorplan rule and the spare check
now follow inverters and count only pins of the port's own polarity.

Chain ends
----------

On release 1.0's layouts the last flop of the top's chain 2 ended 21.5 um from ``scan_out[2]`` against the 20 um rule.
A rerun of that top's clock tree stage with probes after every step found it moved by ``repair_timing -setup``, by 10.85
um (11 rows), while its worst path had +112.8 ps before and +113.7 ps after. With cell moves turned off in a scratch run
no end flop moved, so the repair most likely moved it off a sagging supply rail. Locking every end flop from the clock
tree stage on was tried first and failed timing (tile -20.9 ps at the clock tree stage and -17.9 ps final, merger -7.2 ps
final), because a locked flop can't be resized, and repair had resized 66 of the tile's 112 and 55 of the merger's 72
end flops for the scan outputs' budgets. The clock tree and route stages now record each end flop's place at their
start, and after each repair put back and lock any end flop farther than 20 um from its port. On release 1.0's top this
gave 10.7 um for chain 2 and a final setup of +42.1 ps against +45.6 ps. On release 1.2's layouts no end flop had to be
put back, and the floorplan rules pass on every final DEF.

Feed shares at FF
-----------------

The first complete build failed ``make check-budgets`` at FF::

   check_budgets: FF func FAIL top_to_tile: ... smallest share 29.54 ps under 30 ps at u_tile_0/feed_data[124]

The feed register of a flag bit drives the tile pin through one inverter (d 45.9 ps at FF), and the tile's mean clock
arrives 17.6 ps after the register's. Repair meets only the tile's own hold requirement at the pin, which had +50.7 ps,
so nothing held the top's share to its bound. The top's route stage now estimates every partition input's share at FF
from the early arrival at the pin, the partition's clock pin and its own early insertion at FF (a new file of the
routed abstract), and gives a delay cell to each pin whose share is under its class's bound plus 5 ps and whose setup
has 50 ps to spare. The estimate reads 1.7 ps above the check at that pin. 94 pins got a cell, and the smallest share
at FF is now 32.1 ps.

Result
------

Build of commit ``573587e`` (the layout inputs of the release), own checks and the partitions' whole runs:

=================================== ================= ================= ==========================
Figure                              cluster_tile      cluster_merger    supercluster_builder
=================================== ================= ================= ==========================
Setup / hold at SS (final stage)    +21.3 / +27.8 ps  +20.3 / +28.4 ps  +59.8 / +30.7 ps
Hold at FF (final stage)            +10.0 ps          +9.4 ps           +13.2 ps
Setup / hold (sign-off)             +23.7 / +11.0 ps  +31.0 / +7.0 ps   the top's run
Power, workload at TT (sign-off)    84.4 mW           19.9 mW           the top's run
Router violations                   0                 0                 0
Hold buffers, SLVT                  2.81%, 6.6%       1.77%, 8.9%       2.17%, 28.1%
Utilization without fill (final)    67.5%             59.9%             own cells 7.7%
Spares (islands)                    896 (56)          384 (24)          848 (53)
Farthest logic cell from an island  14.4 um           15.9 um           20.9 um
Chains                              56 of 397 to 398  36 of 331 to 332  8 of 183
=================================== ================= ================= ==========================

The tile's power, 85.6 mW in release 1.0 against the 86.6 mW of its budget, reads 84.4 mW with its 112 spare flops
on the tree. The spares add leakage and the flops' clock pins, and the layout around them is new, so the figure is not
a difference that can be put down to the spares alone. Its static IR drop is 0.75% against 1.0% (VSS), the merger's
0.71%.

Not run on these builds: the top's whole run, which follows in runs/signoff_release.rst.
