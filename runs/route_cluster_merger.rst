Clock tree and routing of cluster_merger
========================================

We took the placed merger through the clock tree, routing and finish with ``make final-cluster_merger``, on 4
threads, on 2026-12-24. The first runs used the netlist of the placement record (sha256 e56d0f9f6cb6), and the
last runs the netlist synthesized from the sources of the working tree at 00:27 (43b7e20fd54d). Setup is repaired
at SS and hold at FF in one session with both libraries loaded, and the final figures are on wires extracted with
the platform's rules. Slacks from the flow include the 5% derates of the constraints.

Clock tree
----------

The tree is built from SLVT buffers (BUFx4 to BUFx16f) with clock wires estimated on M5. The calibration SRAM's
clock pin is taken off the tree before it is built, because the tree builder would give it a macro tree of its own.
The first run hung it on the leaf net of the nearest register, where its 25 fF made it 32 ps later than the
registers' mean (238.1 ps against 206.5 ps). It now gets a BUFx12f of its own beside the pin, fed from the net
above that leaf, and lies 12 ps after the mean. The clock gates are sized from ICGx1 to ICGx4 before the tree.

Sign-off of the first routed layout
-----------------------------------

``signoff run signoff/cluster_merger.toml --only slack,electrical,clocks`` failed two checks:

::

   fail port_buffers: 64 ports meet logic with no buffer or pad between: cfg_event[0], cfg_event_valid, ...
   fail hold/shift/SS: -0.02392 ns (at least 0), cluster_et[49] to cluster_et_q[49]$_DFF_P_/D; 90 of 35848 endpoints miss
   fail hold/shift/FF: -0.01626 ns (at least 0), cfg_req_data[1] to cfg_req_data_q[1]$_DFF_P_/D; 224 of 35848 endpoints miss

The flow repaired hold in ``func`` only, where every input has a minimum delay of 30 ps. In ``shift`` the
minimum is 0, and a port register clocked 15 ps after the mean missed hold by that much. Repair now works to the
tighter budget of both modes, the functional maximum and a minimum of 0 on every input. Every input and output
port also gets a buffer right after the tree (sign-off counts a port register as logic).

Global route
------------

The first global route reserved 0.25 to 0.30 of each layer. It passed without overflow here, but overflowed the
tile by one track on 13 gcell edges, so the reserve is now 0.20 on M2, 0.15 on M3 and 0.10 above. The merger then
uses 33% of its routing resources, and no gcell edge is over its capacity.

Runs
----

==================================== ============= ============= ============= =============
Figure                               first route   port rules    delay cells   placed again
==================================== ============= ============= ============= =============
netlist                              e56d0f9f6cb6  e56d0f9f6cb6  43b7e20fd54d  43b7e20fd54d
insertion after the tree, SS         184.0 ps      179.2 ps      189.0 ps      184.4 ps
final insertion, mean                171.3 ps      167.9 ps      176.6 ps      166.8 ps
final insertion, min and max         -8.6, +21.4   -8.5, +11.3   -8.1, +11.9   -19.7, +12.9
setup after the tree, SS             +14.2 ps      +19.6 ps      +23.4 ps      +29.7 ps
setup after global route, SS         +10.6 ps      +5.5 ps       +0.2 ps       -1.8 ps
overflow after global route          none          none          none          none
detailed route violations            0             0             0             0
final setup, SS                      +14.1 ps      +3.2 ps       +17.5 ps      +28.9 ps
final setup, FF                      +163.2 ps     +151.5 ps     +153.2 ps     +152.3 ps
final hold, SS                       +3.7 ps       +24.7 ps      +29.3 ps      +29.6 ps
final hold, FF                       +7.4 ps       +8.8 ps       +11.1 ps      +11.4 ps
hold buffers                         1,506         2,209         1,849         1,958
hold buffers, share of cell area     1.27%         1.88%         1.63%         1.70%
cell area                            7,255 um2     7,374 um2     7,346 um2     7,322 um2
==================================== ============= ============= ============= =============

The first route had the layer reserve of 0.25 to 0.30. The port rules column has the port buffers, the shift-mode
hold budget, a setup margin of 25 ps at every repair and a repair on the extracted wires. Sign-off read that
layout 11.9 ps short on a port path, where setup repair had used a delay cell as the port's buffer:

::

   fail setup/func/SS: -0.011944 ns (at least 0), cluster_index[3] to cluster_index_q[3]$_DFF_P_/D
   1   11.5597    0.2697    0.1475    0.7381 ^ rebuffer793/Y (HB1xp67_ASAP7_75t_R)

The delay cells now serve hold repair alone, and the hold margin is 10 ps (delay cells column). The last column is
the same netlist placed again on the floorplan that follows the new tile's width, and is the current layout.
Insertion is the flow's, with the late derate, in ps from the clock pin, and its minimum and maximum are given
against the mean. Routing takes about 20 s, and the merger reaches its GDS in under two minutes.

Checks
------

``signoff run signoff/cluster_merger.toml --only slack,electrical,clocks`` on the first route passed clocks and
failed electrical (port buffers) and hold in ``shift``. On the port rules layout it passed electrical and clocks
(latency 153.8 ps at SS, skew 17.6 ps, port skew 10.5 ps, clock slew 34 ps at TT) and failed setup by 11.9 ps. On
the delay cells layout it passed all three:

==================================== ============================
Sign-off figure                      delay cells layout
==================================== ============================
setup slack, func, SS / TT / FF      +22.2 / +112.0 / +158.9 ps
hold slack, func, SS / TT / FF       +28.8 / +17.4 / +10.9 ps
hold slack, every mode               +7.2 ps
clock latency, SS                    163.0 ps
clock skew                           16.4 ps
port skew                            9.6 ps
clock slew, TT                       32.4 ps
==================================== ============================


A whole ``signoff run signoff/cluster_merger.toml`` on the current layout (placed again) passed 26 checks, among
them routing (no router violation), drc (no violation), lvs, equiv, rtl, gatesim, bench, mutants, ir and power. It
gave a setup slack of +24.4 ps, a hold slack of +6.4 ps, a clock latency of 153.5 ps at SS with a skew of 17.6 ps,
an IR drop of 0.58% and 19.4 mW. It failed two checks:

::

   fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": cfg_event[2], cfg_event[3], ...
   error run: runs/signoff.csv has no row for cluster_merger: run once with --record, and commit it

The merger reads only two bits of ``cfg_event``, so the others need an entry under [[allow]] or a narrower port, and
the record needs a run with ``--record``. Neither is in the layout.

Not checked
-----------

The calibration SRAM has no GDS in the kit, so its cell in the merged GDS is empty, and sign-off takes it as its
LEF pins.
