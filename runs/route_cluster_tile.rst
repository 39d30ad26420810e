Clock tree and routing of cluster_tile
======================================

We took the placed tile through the clock tree, routing and finish with ``make final-cluster_tile``, on 4 threads,
on 2026-12-24. The first runs used the netlist of the placement record (sha256 a0e741c87f85), and the last two the
netlists synthesized from the sources of the working tree at 00:26 and 00:35, with a new accumulator and exchange. Setup is repaired at SS and hold at FF in one
session with both libraries loaded. The final figures are on wires extracted with the platform's rules, and
include the 5% derates of the constraints.

Clock tree
----------

The tree is built from SLVT buffers (BUFx4 to BUFx16f) with clock wires estimated on M5. The first tree had a mean
insertion of 272 ps, and the four tower-store SRAMs were 59 ps after it:

::

   insertion: 21340 pins, mean 272.1 ps, min 268.8 (-3.3), max 331.3 (+59.2)
   54.49  236.31 ^ clkbuf_6_20__f_clk/Y (BUFx8_ASAP7_75t_SL)
   51.30  978.65 ^ u_store.g_bank[0].u_ram.u_ram/rclk (fakeregfile_128x64)

Each SRAM's ``rclk`` and ``wclk`` are taken off the clock before the tree is built, so that the tree builder does
not put them on a macro tree of their own. The first run hung them on the leaf net of the nearest register, where
their 25 fF each made the leaf slow. They now get a BUFx12f of their own beside the pins, fed from the net above
that leaf, and lie 18 ps after the mean. The label array's 9,248 registers hang on one ICGx1, whose branch set the
depth of the whole tree. The clock gates are sized to ICGx4 before the tree, which took the mean from 272 to 261 ps
on placement estimates (243 ps on extracted wires). Raising the slew target from 37.5 to 70 ps or letting the tree
builder copy the gates gained under 8 ps.

Global route
------------

With 0.25 to 0.30 of each layer reserved, 13 gcell edges at the north-east corner, where the clock and corner
exchange pins meet, stayed one track over their capacity:

::

   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

The reserve is now 0.20 on M2, 0.15 on M3 and 0.10 above, and the global route ends with no overflow at 32% of the
routing resources.

Port budgets and margins
------------------------

Sign-off of the merger showed that the flow had repaired hold in ``func`` only, and that every port needs a
buffer. With port buffers and the shift-mode minimum of 0 on every input, the input paths of the tile carry hold
cells in front of the port buffer, and sign-off read the tile 0.4 ps short:

::

   fail setup/func/SS: -0.000437 ns (at least 0), feed_data[60] to write_data[60]$_DFF_P_/D
   0.0332    0.6781 ^ hold11116/Y (HB1xp67_ASAP7_75t_R)
   0.0390    0.7172 ^ hold12710/Y (HB1xp67_ASAP7_75t_R)

Every repair now keeps a setup margin of 25 ps, because the first global route read the accumulator's wide nets
about 50 ps slower than placement (-36.6 ps after a tree that met by 12 ps). The delay cells serve hold repair
alone, and the hold margin is 10 ps, because sign-off then read ``scan_in`` to the first flop of a chain 6 ps worse
than the flow (-1.0 ps in ``shift`` at FF). After detailed routing the layout is extracted, repaired on the
extracted wires and routed again where it changed.

Runs
----

==================================== ============= ============= ============= =============
Figure                               first route   port rules    delay cells   new netlist
==================================== ============= ============= ============= =============
netlist                              a0e741c87f85  a0e741c87f85  5bf007d57486  a65eb08c9393
insertion after the tree, SS         260.7 ps      260.8 ps      253.4 ps      253.0 ps
final insertion, mean                242.7 ps      243.4 ps      235.3 ps      236.7 ps
final insertion, min and max         -10.9, +17.7  -10.2, +18.4  -9.5, +16.0   -9.1, +13.4
setup after the tree, SS             +11.9 ps      +7.8 ps       +5.6 ps       +3.0 ps
setup after global route, SS         -38.5 ps      -34.6 ps      -2.7 ps       -25.0 ps
overflow after global route          none          none          none          none
detailed route violations            0             0             0             0
final setup, SS                      +10.4 ps      -0.4 ps       +5.6 ps       +3.3 ps
final setup, FF                      +128.3 ps     +142.3 ps     +112.0 ps     +115.7 ps
final hold, SS                       +0.6 ps       +23.9 ps      +31.7 ps      +30.4 ps
final hold, FF                       +7.6 ps       +8.8 ps       +12.2 ps      +10.4 ps
hold buffers                         3,976         4,883         5,534         5,781
hold buffers, share of cell area     1.76%         2.24%         2.50%         2.65%
cell area                            15,077 um2    15,352 um2    15,570 um2    15,363 um2
==================================== ============= ============= ============= =============

The first route already had the new layer reserve. The port rules column has the port buffers and the shift-mode
hold budget, and the delay cells column the margins above. The last column is the same flow on the netlist
synthesized from the working tree at 00:35 (73,345 cells, 22,121 flops), which is the current layout. Insertion is
the flow's, with the late derate, in ps from the clock pin, and its minimum and maximum are given against the
mean. The tile
takes about 3 minutes from placement to GDS, 70 s of it in routing.

Checks
------

``signoff run signoff/cluster_tile.toml --only slack,electrical,clocks`` on the port rules layout passed
electrical and failed slack by 0.4 ps in setup. With the setup margin of 25 ps it passed setup and failed hold by
1.0 ps in ``shift`` at FF on 2 of 63,932 endpoints, which the hold margin of 10 ps is for. On the delay cells layout
it passed slack (36 of 36 items) and electrical (13 of 13). Its clocks check, which runs for 36 minutes on the
tile, was stopped when the netlist changed. On the current layout (new netlist) all three passed:

==================================== ============================
Sign-off figure                      current layout
==================================== ============================
setup slack, func, SS / TT / FF      +8.6 / +98.8 / +131.9 ps
hold slack, func, SS / TT / FF       +30.2 / +18.3 / +9.2 ps
hold slack, shift, FF                +1.6 ps
clock latency, SS                    219.8 ps
clock skew                           16.6 ps
port skew                            8.8 ps
clock slew, TT                       32.4 ps
==================================== ============================

Hold in ``shift`` at FF is the thinnest figure, on the scan inputs, which the flow reads with its 10 ps margin.

Not checked
-----------

Routing DRC, LVS, antennas, IR drop and power have not been run by sign-off on this layout. The tower-store SRAMs
have no GDS in the kit, so their cells in the merged GDS are empty.
