Sign-off of supercluster_builder
================================

We ran the whole sign-off of the routed top with ``signoff run signoff/supercluster_builder.toml -j 8 --record`` on
2026-12-24, from the RTL of commit ``d7de3d7`` and the layout of ``make final-supercluster_builder`` with the stages of
commit ``1f62c3f``. The partitions are read by the views and GDS of their routed layouts, whose own whole runs gave
SIGNOFF PASS on the same files (runs/signoff_cluster_tile.rst, runs/signoff_cluster_merger.rst). The verdict was SIGNOFF OPEN:
28 checks passed, and drc is open on the one rule that signoff/pending lists. Frozen, antenna, rebuilt, faults and
record were not applicable. The run took about 50 minutes, most of it in drc, and wrote its figures to
runs/signoff.csv. ``make check-top-drc-markers`` passed on its markers (746 of rule M4.W.3, each over one of the 17
SRAMs).

Deciding runs
-------------

The runs below each failed a check, in order. Each fix went into the next run.

DRC over the SRAM stand-ins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``--only drc,lvs`` on the layouts of commit ``135d0f4`` passed LVS and failed one DRC rule::

   fail rule/M4.W.3: 850 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (12.06, 78.38) in supercluster_builder, (12.18, 78.38) in supercluster_builder, ... stock blocks have none

Every marker lies on a via pad of the tiles' SRAM grids, in the columns at x = 4.9 to 12.2 um and 315.6 to 323 um. The
tile's SRAMs are stand-ins with no layout. At the tile, sign-off takes them as their LEF pins and the deck passes. At
the top it reads inside them, where the via pads that land on the SRAMs' 96 nm M4 rails stand alone. The rails
themselves are 96 nm high, so the same rule would mark a real SRAM's rails too. signoff/pending lists the rule with a
reason that starts with 'tool:', and ``make check-top-drc-markers`` stands in: every marker of that rule must lie over
one of the 17 SRAMs placed in the top.

Crossings and power
~~~~~~~~~~~~~~~~~~~

The first whole run, on the same layouts, failed one check and stopped in two others::

   fail unlisted/func: 260 crossings with no [[crossing]] entry: scan_in[231] (asynchronous) to u_tile_3.scan_in[55] (clk)
   error run: the parasitics do not fit the layout (instance scan_in\[100\]_wire_0:A not found)

Taking the scan inputs' setup out of timing in ``func`` makes sign-off count them as asynchronous inputs. They are
listed as a static crossing in ``func``, with the proof of the functional SDC as the reason. The SPEF reader of the
power check found none of the 816 scan wire buffers named ``scan_in[N]_wire_K``. Their names are now free of brackets
(commit ``fbf1e89``).

Structure and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The second whole run, on the layout of commit ``fbf1e89``, failed two checks::

   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": sc_data[63]
   fail drop/VDD: 4.4556 % (at most 2), 31.2 mV at u_tile_3 (247.761, 318.366)
   fail drop/VSS: 3.957 % (at most 2), 27.7 mV at u_tile_0 (80.055, 149.862)

Bit 63 of the output stream is zero in every word format, so it is listed under ``[[allow]]``. The drop comes from the
top's mesh. Sign-off draws each partition's current at the middle of each of its M6 pin shapes, so a tile's 120 mA
came up the M7 strap nearest its centre line, where the V6 vias carried up to 4.9 mA each against a median of 0.04 mA,
and spread through three 1.6 um M9 straps a bump column and 1.6 um M8 straps on a 12.5 um pitch. We ran ``--only ir``
after each change:

============================================== ============ ============ ===================================
Grid                                           VDD          VSS          Partitions' power
============================================== ============ ============ ===================================
M7 10.8 um, M8 1.6 um on 12.5, M9 3 x 1.6 um   4.46%        3.96%        own runs (tile 84.1, merger 19.4 mW)
M8 and M9 2 um, M8 on 6 um, M9 7 pairs a pitch 3.04%        2.89%        own runs
the same with M7 on 5.4 um                     1.87%        1.66%        own runs
the same                                       1.17%        1.04%        SRAMs at 3 and 2 mW (52.5, 15.4 mW)
============================================== ============ ============ ===================================

The last row is what the IR-drop limit assumes for the SRAMs, and is the setting in signoff/supercluster_builder.toml.
The stand-in SRAMs' Liberty gives 10.9 mW for each tower-store SRAM and 6.0 mW for the calibration SRAM, and the
third row shows that the top also passes with those figures.

Lines from the report
---------------------

::

   PASS  slack        36 of 36 items passed
         output_setup/func/SS  0.043763 ns, u_tile_1/scan_out[47] to scan_out[111]
         setup/func/SS         0.044695 ns, u_control_registers.events[2] to u_control_registers.events[31]
         hold/func/FF          0.009204 ns, scan_in[245] to u_merger/scan_in[13]
   PASS  clocks       10 of 10 items passed; port skew 14.0 ps at SS over 210 port registers, slew 27.6 ps at TT
   PASS  crossings    5 of 5 items passed; 0 crossings with no [[crossing]] entry in func and shift
   PASS  levels       build/signoff/cluster_tile/report.json says PASS; build/signoff/cluster_merger/report.json says PASS
   PASS  ir           drop/VDD 1.1661 % (at most 2), 8.16 mV at u_tile_1 (247.761, 147.162)
                      drop/VSS 1.0366 % (at most 2), 7.26 mV at u_tile_0 (80.055, 149.862)
   PASS  power        230.4 mW on the run case=workload, mode func, corner TT
   PASS  coverage     lines 99.833 % (1196 of 1198), branches 99.742 % (386 of 387)
   PASS  mutants      28 of 30 caught over all modules, 18 of 20 in control logic
   PASS  lvs          7 of 7 items passed; the partitions traced to their pins
   OPEN  drc          fail rule/M4.W.3: 746 markers, every one over an SRAM stand-in [open: tool: ...]

=========================== =======================================================
Figure                      value
=========================== =======================================================
cells, all levels           328,895 logic cells (3,548 synthesized in the top's own)
die                         130,096 um2 (327.78 x 396.90 um)
setup slack                 +43.8 ps (func, SS)
hold slack                  +9.2 ps (func, FF)
clock latency, SS           431 ps mean of the top's registers, skew 25.8 ps
power (TT, workload)        230.4 mW: 4.9 mW of the top's own cells and 225.6 mW of the
                            partitions at the assumed SRAM power
static IR drop              1.17% VDD, 1.04% VSS (limit 2%)
=========================== =======================================================

Not judged
----------

- Sign-off times the top by the partitions' Liberty views, so its slack leaves out paths inside them. Flat timing of
  both levels (``make check-flat-timing``) covers those: setup +30.2 ps at SS and hold +11.4 ps at FF, insertion
  492.2 ps, skew 38.4 ps at the 11,056 port registers.
- The deck ran on 264 of the die's 1,320 windows of 10 um, as sign-off draws them. Rule M4.W.3 is judged by the own
  check alone (signoff/pending).
- The top's drop draws each partition's current at the middle of its pin shapes, which is pessimistic near the
  partitions' centre lines. The drop inside a partition comes on top of it and is judged at the partition.
- The SRAMs have a typical view only, so every figure that rests on them is an estimate.
