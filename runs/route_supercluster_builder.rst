Clock tree and routing of supercluster_builder
==============================================

We took the placed top (netlist sha256 4d184d23382b, 1,357 flops of its own) through the clock tree, routing and
finish with ``make final-supercluster_builder``, on 4 threads, on 2026-12-24. The partitions are read by the views
of their routed layouts (runs 25 and 26 of runs.rst): an abstract LEF and one Liberty view a corner, each written in
a session of its own with the clock propagated, the wires extracted and no driving cell. Setup is repaired at SS
and hold at FF in one session with both corners loaded.

Partition clocks
----------------

The tree builder sets each partition's clock pin by the clock latency in its view. With the routed views it placed
the tile pins at about 130 ps and the top's registers at 441 ps, so the tiles' registers (pin plus 226 ps of their
own) came 70 to 80 ps ahead of the top's. Every path from a top port to a tile's scan input then missed:

::

   u_tile_3/scan_in[53] (cluster_tile)   872.56  963.98  -91.42 (VIOLATED)
   441.65 ^ u_feed.cfg_event[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   822.24 ^ u_tile_3/clk (cluster_tile)

Each partition's view now comes with its mean insertion at SS (226 ps for the tile, 147 ps for the merger), and
after the tree a chain of BUFx4 cells in front of each partition's clock pin brings the pin's arrival plus that
insertion to within 10 ps of the top's registers:

::

   partition u_merger: pin 321.9 ps and own 146.7 ps against 448.2 ps, 0 buffers
   partition u_tile_0: pin 227.3 ps and own 225.8 ps against 448.2 ps, 3 buffers

The top's registers reach 448 ps after the tree (445 to 452 ps), the target of about 450 ps in the specification,
and 428 ps on the extracted layout.

Grid at the tile pins
---------------------

The first detailed route of the top did not converge. It stopped at 324 violations, all in one row at y = 238.6 um:

::

   violation type: Metal Spacing
        srcs: net:scan_out[154] net:VSS
        bbox = (20.9040, 238.5540) - (20.9520, 238.5970) on Layer M5
   ...  208 on M4 and 129 on M5, every one at y 238.5 to 238.6 um

The upper tiles (u_tile_2 MX and u_tile_3 R180) have their pin row on their south edge at y = 238.716 um. The
grid's VSS strap on M6 runs 0.16 um below it (238.266 to 238.554 um), and every M5 strap of the channel ends there
in a V5 via array. The M5 pins above a strap, three for each strap, had no clean way in, and the router's detours
on M4 broke end-of-line spacing with their neighbours. The lower tiles' pin row is 0.65 um from the nearest strap
end and routed clean. The route stage now cuts the M5 straps and their M5 to M6 vias back to 0.7 um from every
partition edge (116 shapes), and checks the grid again. Each strap keeps its other vias, and the M6 strap its vias
to M7. Detailed routing then converged to no violation in 18 s. The grid is laid in the power-grid stage, where
the clearance belongs.

Runs
----

==================================== ================= ================= =================
Figure                               routed views      grid cut back     clocks balanced
==================================== ================= ================= =================
partition views                      runs 17, 16       runs 19, 20       runs 25, 26
top registers after the tree, SS     413 ps            451 ps            448 ps
tile clock pins after the tree, SS   166 ps            160 ps            227 ps
setup after the tree, SS             -100.5 ps         -132.4 ps         -72.0 ps
setup after global route, SS         -102.6 ps         -153.9 ps         -82.8 ps
detailed route violations            324               0                 0
final setup, SS                      -16.7 ps          -91.4 ps          -4.6 ps
final total negative slack, SS       -308.6 ps         -21,062 ps        -18.6 ps
final hold, FF                       +3.1 ps           +14.7 ps          +16.0 ps
hold buffers (share of cell area)    370 (1.90%)       515 (2.70%)       400 (2.13%)
==================================== ================= ================= =================

The worst paths of every run are the top's scan inputs to the tiles' ``scan_in`` pins, whose two BUFx12f cells a
wire are kept from repair. In the first run the tiles' views had no port buffers and no shift-mode hold cells, so
their scan inputs had less setup to meet. In the flow's reading the last run misses by 4.6 ps on 5 of these ports of
u_tile_3, after the fill's decap cells, and sign-off reads them 4.8 ps inside. The top's own logic meets.

Checks
------

The GDS is merged from the platform's cell GDS and the partitions' own GDS, each copied under its cell. Sign-off
of the top reads the partitions by the views of signoff/supercluster_builder.toml, which are the placed ones of
``abstract-<level>``. We ran ``--only slack,electrical,clocks`` from a copy of that file with the routed views in
their place, and all three passed on the last run:

==================================== ============================
Sign-off figure                      last run
==================================== ============================
setup slack, func, SS / TT / FF      +4.8 / +125.0 / +183.1 ps
hold slack, func, SS / TT / FF       +42.3 / +26.2 / +8.0 ps
clock latency of the top's own, SS   408.7 ps
clock skew                           18.4 ps
port skew                            10.5 ps
clock slew, TT                       22.6 ps
==================================== ============================

Sign-off times the top by the partitions' views, so its slack leaves out paths inside them.

Scan inputs in the functional mode
----------------------------------

Flat timing of both levels (``make check-flat-timing``) read the same scan-input paths at -33.5 ps in the
functional mode at SS, at all four tiles, and the top with the partitions' views read -19.7 ps. Both readings
were taken on a trial layout between commits ``91f16ad`` and ``4c48bd7``, whose tile had a first version of the new
grid. The path ends at the scan input of a tile's first scan flop::

   scan_in[226] -> scan_in[226]_wire_0 -> scan_in[226]_wire_1 -> u_tile_3/scan_in[50]
   -> u_tile_3 SI of u_exchange.in_phi_data[62]                       slack -33.5 ps (flat, SS, func)

Holding scan_en low by case analysis leaves the SI setup checks of the scan flops in place, so these paths were
timed at 693 ps from a 350 ps input budget although no flop selects its scan input in that mode. The flow's own
reading was worse than sign-off's because the flow reads the SDC before the parasitics. The port budgets then
count from the register nearest the mean of the unextracted arrivals, which lay 6.3 ps after the extracted mean.
We did not find where the remaining 3 ps came from. Extraction is the likely source, but it was not measured.

The functional SDC now takes the scan inputs' setup out of timing. Their hold is still timed. The reason is proved
and not assumed. ``make equiv-supercluster_builder`` proves the final netlist equal to the RTL with scan_en low,
and the RTL never reads scan_in, so no state or output can depend on a scan input in that mode. The routed top
of commit ``4c48bd7`` plus this change then reads:

==================================== ================= =================
Figure                               before            after
==================================== ================= =================
flow's final setup, SS               -4.6 ps           +44.8 ps
flow's final hold, SS / FF           \- / +16.0 ps     +39.5 / +14.7 ps
flat setup, SS, func                 -33.5 ps          +28.0 ps
flat hold, SS / FF, func             +29.6 / +11.4 ps  +29.6 / +11.4 ps
==================================== ================= =================

The pending row for the top's routed slack is removed.

Not checked
-----------

Sign-off's whole run of the top is recorded apart from this run.
