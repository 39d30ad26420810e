Clock arrival of the top's own registers
========================================

The top's own registers, its 106 spare flops included, reach their clock at 412.9 ps at SS on the extracted final
layout, against the specification's 425 to 475 ps. At the clock tree stage the same tree read 439.1 ps on estimated
wires. We read release 1.2's top, rebuilt from c0a0c83 with fingerprints equal: the clock tree stage's database on
that stage's own estimate, and the route stage's and the final database on their extracted wires. A session walks
the tree from the clock port and reads the cell and wire delay of every clock net and the arrival at every sink. All
figures are late arrivals at SS with the SDC's 5% derate, as in the flow's insertion lines and the flat timing. A
partition's figure is its clock pin's arrival plus the own insertion of its routed view (tile 223.1 ps, merger 148.2
ps), unless it is marked as flat.

The trials below ran the clock tree and route stages from the release's placed database on 4 threads. Run unchanged,
they gave the release's clock tree and routed DEF byte for byte, and flat timing read the release's figures.

Where the time is lost
----------------------

The stage logs read::

   insertion: 1464 pins, mean 439.1 ps, min 434.6 (-4.6), max 460.0 (+20.9)     clock tree stage, estimate
   insertion: 1464 pins, mean 412.9 ps, min 404.2 (-8.7), max 425.8 (+12.9)     route stage, extracted

Read on the clock tree stage's estimate, the route stage's database also gives 439.1 ps. Its repairs moved one leaf
buffer by 0.06 um and resized or moved a few flops. No chain end flop was put back at either stage, and the 94 share
cells sit on partition data pins. The route stage therefore accounts for none of the 26.2 ps, and the whole loss lies
between the estimate and the extracted wires of one tree.

======================== ===== ============== ============== =======
Sinks                    Count Estimate (ps)  Extracted (ps) Change
======================== ===== ============== ============== =======
own registers            1464  439.1          412.9          -26.2
own registers, no spares 1358  438.8          412.9          -25.9
spare flops              106   443.6          412.9          -30.7
tile clock pins          4     446.5 to 446.8 434.0 to 434.4 -12.5
merger clock pin         1     450.9          430.2          -20.7
======================== ===== ============== ============== =======

The tree rises from the root at the south edge to the centre of the block on two nets of about 115 um each, and the
four tile branches leave there with three BUFx4 balancing cells each. Every own register is reached from the centre
too, 15 buffers deep. Its branch first runs south to y = 148 um and divides there. One part returns north to the
central row channel, and the other goes on to the bottom row and the merger. The bottom row's 694 sinks lie beside
the root but are clocked through the centre, so they lose 33.8 ps against 19.8 ps in the central row channel. Split by
part of the tree:

===================================== ============= ===== ======
Part of the tree (ps)                 own registers tiles merger
===================================== ============= ===== ======
root to the centre, wires             -9.5          -9.5  -9.5
root to the centre, buffers           -3.0          -3.1  -3.0
south branch with the merger, wires   -5.0                -6.6
south branch with the merger, buffers -0.5                -1.6
own branches, wires                   -5.5
own branches, buffers                 -3.1
leaf nets                             +0.3
total                                 -26.2         -12.5 -20.7
===================================== ============= ===== ======

Cause
-----

The long clock nets are routed on M6 and M7, which carry 78% of the 2,371 um of clock wire above the leaves. There the
extracted resistance is about 0.7 of the estimate's, while the capacitance agrees within a few percent:

=================== ======== ============= =========== =========== =============
Net                 Length   Layers        R est / ext C est / ext Wire delay
                    (um)                   (ohm)       (fF)        est / ext (ps)
=================== ======== ============= =========== =========== =============
clknet_0_clk        116.5    M7            2306 / 1641 15.6 / 15.6 18.8 / 14.3
clknet_1_0_0_clk    112.2    M7            2217 / 1586 15.0 / 15.2 17.8 / 13.5
clknet_7_0_0_clk    179.7    M7, M6        3555 / 2517 24.3 / 25.7 13.0 / 10.5
clknet_12_0_0_clk   177.0    M6, M7        3285 / 2639 22.8 / 25.7 8.2 / 7.8
=================== ======== ============= =========== =========== =============

Over all nets of 30 um or more above the leaves (2,213 um), the extracted resistance is 0.77 of the estimate and the
capacitance 0.92. The lower signal layers that the short leaf nets take extract slower than estimated, but those nets
are short and add only 0.3 ps.

The clock tree and route stages set ``set_wire_rc -clock -layer M5``, and the router's estimate does not use it for
clock trunks. It prices them by the layers that it expects them to take in the clock range of
``set_routing_layers``, which is M2 to M7 at the top, and that came to about 20 ohm/um on the long nets, near M5's
value. Read with the clock wire setting on M2, M4, M6 or M7, or with none, the clock tree stage's database gives 439.1
ps every time. With the clock range narrowed to M6-M7 it reads 414.7 ps, 1.8 ps from the extracted 412.9 ps, and the
tiles 434.1 ps against 434.2 ps. The layer pricing therefore accounts for 24.4 of the own registers' 26.2 ps and for
all 12.5 ps of the tiles. The remaining 1.8 ps lies in the buffers' own delays.

The partitions are balanced on the same estimate, to the own registers' mean::

   partition u_merger: pin 302.5 ps and own 148.2 ps against 439.1 ps, 0 buffers
   partition u_tile_0: pin 227.1 ps and own 223.1 ps against 439.1 ps, 3 buffers

The balancing cells' nets are under 2.2 um and are estimated to within 0.1 ps. The tiles' branches share only the
root-to-centre part of the long wire, so they lose 12.5 ps where the top's registers lose 26.2 ps. Flat, u_tile_0
reads 438.1 ps against the top's 412.9 ps. Of these 25.2 ps, 13.6 ps come from the different losses (12.6 ps at
u_tile_0), 7.6 ps from the tile standing that far after the target on the estimate, and 4.0 ps from the tile's own
insertion, which reads that much more flat than in its routed view. The 7.6 ps are within the balancing's tolerance
of 10 ps, and one BUFx4 adds about 21 ps.

What release 1.2 changed
------------------------

The clock tree settings did not change from release 1.1. The top's 106 spare flops are new on the tree, 64 of them
in the bottom row and 20 in the column channels. A trial from the same placed database with their clock pins taken off
before the tree gave:

=================================== ============= ===================
Figure                              release 1.2   spare flops off the
                                                  clock
=================================== ============= ===================
clock buffers (tree)                119           83
clock wire above the leaves         2,371 um      1,615 um
own registers, estimate             439.1 ps      455.3 ps
own registers, extracted            412.9 ps      439.4 ps
estimate to extraction              -26.2 ps      -15.8 ps
tiles, flat                         437.9 to      447.3 to 448.0 ps
                                    438.4 ps
=================================== ============= ===================

The spare flops thus add 10.4 ps to the miss of the estimate and place the extracted mean 26.5 ps earlier. Without
them the miss is 15.8 ps, nearer release 1.1's 10.7 ps. The trial keeps the spare islands and the placement of
release 1.2, so the rest of the difference from release 1.1 was not split. The route stage's share cells touch no
clock net.

Fix for the next layout
-----------------------

Release 1.2's base layers are fixed, so the fix is planned for the next full layout:

- At the top, the clock range of ``set_routing_layers`` becomes M6-M7 at the clock tree and route stages, so that the
  estimate prices the trunks on the layers that the router gives them. The partitions keep their ranges, and the leaf
  nets stayed on the signal layers in the trial.
- After the tree, BUFx4 cells ahead of the root buffer bring the own registers' estimated mean to the specification's
  450 ps, within the 10 ps tolerance of the partition balancing, before the partitions are balanced to it. The
  narrowed range alone gave a faster tree, with the own registers at 427.5 ps and the tiles at 422.1 to 422.8 ps
  flat, under the specification's range.
- The top's ``clock_wire_layer`` becomes M7, so that a router that does use ``set_wire_rc -clock`` prices the trunks
  alike. It changes nothing with the present router.

A trial of the first two changes from the release's placed database gave:

=================================== ==================== ====================
Figure                              release 1.2          trial
=================================== ==================== ====================
own registers, estimate             439.1 ps             444.3 ps
own registers, flat, SS             412.9 ps             451.0 ps
tiles, flat, SS                     437.9 to 438.4 ps    444.9 to 445.4 ps
merger, flat, SS                    433.2 ps             458.1 ps
own, tiles, merger, flat, FF        268.0, 289.4 to      293.9, 294.3 to
                                    289.6, 284.2 ps      294.8, 303.7 ps
port-register skew, SS              40.4 ps              23.7 ps
insertion, most, SS                 453.9 ps             468.3 ps
flat setup / hold, SS               +35.2 / +27.8 ps     +34.5 / +27.8 ps
flat hold, FF                       +10.5 ps             +10.9 ps
flow's setup / hold at SS, routed   +61.0 / +30.6 ps     +51.3 / +31.9 ps
flow's hold at FF, routed           +13.2 ps             +13.5 ps
clock cells (tree, balancing, root) 119, 12, 0           120, 8, 1
share cells at partition inputs     94                   0
worst clock slew, SS, func          55.3 ps              61.9 ps
router violations                   0                    0
=================================== ==================== ====================

Every mean then lies within 25 ps of 450 ps at SS and of 300 ps at FF. The estimate now reads 6.6 ps under the
extracted mean of the top's registers and 4.1 ps under that of the tiles. Of the 6.6 ps, 4.0 ps lie on the two root
nets, which extract about 10% more capacitance than estimated (16.9 against 15.3 fF on the first). Over all long nets
above the leaves the extracted resistance is 1.06 of the estimate and the capacitance 0.95. The tiles' means now lie
closer to the top's registers, so the feeds into them are longer in time. Estimated as the share mend estimates them,
the least tile feed share at FF is 46.4 ps against 35.0 ps in the release, and no input needed a share cell.

Not checked
-----------

- The trial was not run through ``make check-budgets``, the shift mode, TT, the clock-slew check at TT and FF, or
  sign-off. Its shares at FF are the share mend's estimate alone.
- The partitions' own trees were not read for the same miss, and release 1.1's layout was not rebuilt. Its 10.7 ps
  are taken from the integration notes (Open items).
- Whether the tree builder itself reads ``set_wire_rc -clock`` was not tried. Only the estimate was read with other
  settings.
