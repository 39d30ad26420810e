Budgets between partitions and clock-path slew (runs 32 to 36)
==============================================================

Runs 32 to 35 rebuilt every level from synthesis to GDS in a build folder of their own, after the budget and slew
changes of the specification (Partition budgets, Clock-path slew), and ran the routed check, the shares, flat timing,
the clock-slew check and the new budget check on each result. They are trials of the committed scripts at each step,
each started from a clean build folder with ``make -j 2 final-all THREADS=6`` (about 5 minutes).

Before
------

The partitions held their data outputs only to 0 ps while every input assumed 30 ps, so nothing stated what the top's
wires had to give for hold, and no share was measured. The first measurement of the shares on the layouts of commit
``1f62c3f`` (the top's delay taken from pin to pin on its routed layout with the partitions' routed views, clock terms
from flat timing) read, at SS::

   tile_to_merger: 180 pins, d 108.4 to 243.1 ps ... largest share 242.3 ps
   scan_in (func): smallest share 22.2 ps at u_merger/scan_in[3] (FF)

No SDC limited clock-path slew.

Run 32: new budgets and the 80 ps slew limit
---------------------------------------------

Data outputs were held to 30 ps (``-min -30``), scan_out got 0.520 ns in ``func``, every partition port 6.0 ns in
``shift``, and every SDC the 80 ps clock-path limit. From this run only the cluster feed was read, pin by pin from the
top's layout: its delay from a tile's ``cluster_`` pin to the merger's ran from about 100 to 190 ps at SS, far over the
128 ps that the uniform budgets left the top. That feed runs about 150 um from the tiles' pins at the centre of the block
down the central channel, so its budgets were split (tile 0.450, merger 0.450 with a 50 ps minimum), and ``scan_in``
was given a 0 ps minimum in ``func``.

Run 33: two routed misses
-------------------------

Two levels missed the routed check::

   check_routed: FAIL negative hold slack at FF: -4.3 ps        (cluster_tile, scan_in[53] to a scan flop's SI)
   check_routed: FAIL negative setup slack at SS: -1.1 ps       (cluster_merger, cluster_event[2] to its register)

The tile's miss was there before: the flow repaired scan inputs against a 0 ps minimum and left them at -1.3 ps, and
only shift timing saw them (+0.7 ps at sign-off). Hold repair reported ``RSZ-0064`` on that endpoint and gave up after
20 rounds. The merger's cluster input had a delay cell as its port buffer, driving 5.5 fF with a 128 ps slew. The flow
got a stage that gives each endpoint left short of hold a delay cell of its own, where setup allows. Its setup filter
first took no endpoint, because repair held the scan inputs 100 ps under their budget, so that margin became 50 ps.
The merger's cluster budget became 0.440.

Run 34: the budget check
------------------------

Every routed check passed, and the budget check failed::

   check_budgets: SS func FAIL tile_to_merger: ... share 121.6 to 269.0 ps (at least 20 ps, at most 218 ps)
   check_budgets: SS func FAIL eta: ... smallest share -0.54 ps under 0 ps at u_tile_0/xchg_eta_data_in[239]

The cluster feed ran through three BUFx3 cells that repair had put in for slew. The paths met timing with the
partitions' real delays, so repair never shortened them. The exchange pins of neighbouring tiles abut, so their share
is the tiles' offset of mean arrival, which is a fraction of a picosecond either way.

Run 35: repair aimed at the shares
----------------------------------

At the top, repair now sees the partitions' clock-to-output 25% slower, and the tiles' exchange inputs assume 25 ps.
Everything passed:

====================== ====================== ======================
Figure                 Before (1f62c3f)       Run 35
====================== ====================== ======================
cluster feed, SS       243.1 ps (top delay)   197.0 ps (share 208.2, bound 218)
eta share, hold        -0.05 ps               bound -5 ps, passes
scan_in share, FF      22.2 ps                18.3 ps (bound 0)
tile setup / hold      +7.0 / +11.8 ps        +15.2 / +10.3 ps (routed check)
merger setup / hold    +31.5 / +11.4 ps       +29.7 / +11.3 ps
top setup / hold       +40.8 / +14.8 ps       +32.0 / +13.9 ps
worst clock slew, SS   not limited            64.8 ps (tile), 58.5 ps (merger), 51.1 ps (top)
hold buffers           2.45, 1.71, 2.61%      2.64, 1.65, 2.26%
====================== ====================== ======================

Slack is the flow's own routed check on extracted wires. The whole sign-off runs of these scripts are in
runs/signoff_release.rst.

Run 36: the clock trees' aim
----------------------------

make signoff run 2 (commit ``5a2d42d``) built its trees under the new 80 ps limit, and its budget tables showed every
mean clock arrival late at SS:

====================== ======================= =======================
Mean arrival at SS     Run 2                   Stated
====================== ======================= =======================
u_tile_0 to u_tile_3   514.7 to 516.3 ps       425 to 475 ps
u_merger               510.5 ps                425 to 475 ps
top's own registers    499.7 ps                425 to 475 ps
====================== ======================= =======================

The tree builder aims its leaves at the SDC's clock-path transition limit when it is given none of its own
(tools/README.rst), so under the 80 ps limit it built longer, slower leaves at about 62 ps, where it had aimed at
37.5 ps before the limit was set. The trees are now built with an aim of 37.5 ps on their leaves (``clock_leaf_slew``
in flow/settings.tcl), and the limit stays at 80 ps. With the top's tree shorter, the top's configuration registers
reached the merger's ``cfg_`` pins 29.2 ps after their clock at FF, under the 30 ps that the merger assumed for hold;
the merger's ``cfg_`` inputs and ``rst_n`` now assume 25 ps, and the top's share into the merger is at least 25 ps
(commit ``b0bbab7``). Run 36 built every level so:

========================== ================================== ==================================
Figure                     Run 2                              Run 36
========================== ================================== ==================================
mean arrival, SS           499.7 to 516.3 ps                  442.1 to 455.0 ps
mean arrival, FF           317.1 to 334.0 ps                  286.2 to 302.1 ps
insertion, most, SS        531.2 ps                           465.4 ps
port-register skew, SS     36.1 ps                            28.6 ps
merger's own insertion, SS 146.2 ps                           146.6 ps (stated 150 to 250)
worst clock slew, SS       64.8, 56.3, 65.8 ps                56.4, 42.6, 67.5 ps
top into merger, FF        37.8 ps (bound 30)                 29.2 ps (bound 25)
setup / hold at SS         +15.2 / +24.6, +27.7 / +29.0,      +18.6 / +30.5, +32.9 / +29.4,
                           +50.6 / +32.3 ps                   +45.6 / +33.8 ps
hold at FF                 +10.3, +11.2, +14.9 ps             +10.8, +10.0, +14.1 ps
hold buffers               2.65, 1.71, 2.86%                  2.79, 1.80, 2.12%
SLVT                       6.2, 9.7, 33.8%                    6.3, 8.7, 30.6%
========================== ================================== ==================================

Figures with three values are the tile's, the merger's and the top's. Setup and hold are the flow's own routed check
on extracted wires; the arrivals, insertion and skew are from flat timing, the shares from ``make check-budgets``. The
merger's own insertion stays 3.4 ps under the stated 150 ps (the tile's reads 219.5 ps). The top's tree gives the
merger the rest, so its mean lies 5.0 ps from the target, but the stated range is missed, and it is listed as an open
item.
