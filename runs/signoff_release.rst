make signoff from a clean checkout
==================================

Each run is ``make -j 2 signoff THREADS=6`` in a fresh clone of main with an empty build folder, started with an
empty environment apart from the tool paths.

Run 1 (commit ``49eb854``)
--------------------------

Every level was rebuilt to its GDS in about 8 minutes. The merger's whole run stopped the build::

   fail die_area_um2: 13667 (at most 13650)
   SIGNOFF FAIL cluster_merger (not signed off): 28 passed; failed: goals

Synthesis read the merger's new cluster budgets and gave 12 um2 more cells after scan (6,538 against 6,526 um2), and
the floorplan, which derived the die from the cells at 56%, made it 0.43 um wider. The floorplan now keeps each
partition's die of RTL freeze and fails when the netlist would need more than one point above the start utilization
(commit ``5a2d42d``). The tile's run was stopped with the build.

Run 2 (commit ``5a2d42d``)
--------------------------

It ended after 44.6 minutes with make's exit code 2::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       14 of 16 items passed
           fail power_mw: 82.414, recorded as 84.121 (within 1.68)
           fail setup_slack_ns: 0.035617, recorded as 0.011431 (within 0.0139)
   SIGNOFF FAIL cluster_tile (not signed off): 28 passed; failed: record

The tile's figures moved with the new budgets, and runs/signoff.csv still held those of commit ``1f62c3f``. Every other
check of the tile passed. runs/signoff.csv now holds both partitions' figures from this run. Because the tile failed,
make did not start the top's whole run or the own checks.

While the partitions' runs were going, two trace scripts were corrected in the clone (commit ``3745f0d``, which
touches no layout input): a trial had shown that the floorplan check and the scan-shift trace did not follow a
CKINVDCx16 that synthesis had put on one of the merger's chains. After the run the own checks were run on its build
with the scripts of commit ``6240ac4``, all but check-top-drc-markers, which needs the top's whole run. Every one
passed:

=============================== ===================================================================================
Check                           Result
=============================== ===================================================================================
check-floorplan-all             every level passes; merger utilization 56.1% at the frozen outline, 57.7% placed
check-reset-x                   pass
check-exchange-latency          pass: label latency 2 cycles, event interval 324, latency 417 (workload case)
check-scan-shift-all            pass: 56 chains of 395 to 396 (tile), 36 of 330 to 331 (merger), 8 of 169 to 170
check-routed-all                pass: setup / hold at SS +15.2 / +24.6 (tile), +27.7 / +29.0 (merger), +50.6 / +32.3
                                ps (top); hold at FF +10.3, +11.2, +14.9 ps
check-shares-all                hold buffers 2.65%, 1.71%, 2.86%; SLVT 6.2%, 9.7%, 33.8%
check-flat-timing               setup +34.2 ps (SS), hold +11.2 ps (FF), insertion at most 531.2 ps, port-register
                                skew 36.1 ps (SS)
check-clock-slew-all            worst 64.8 (tile), 56.3 (merger), 65.8 ps (top) at SS, limit 80
check-budgets                   every class within its share at SS and FF, both modes
equiv-all                       every level's final netlist equivalent to its RTL with scan_en low
pin order                       the table built from the final DEF equals the committed one
=============================== ===================================================================================

The partitions' whole runs read: tile setup +35.6 ps, hold +6.6 ps, 82.41 mW, IR drop 0.92%; merger setup +25.5 ps,
hold +9.6 ps, 19.76 mW, IR drop 0.61%, die 13,644.9 um2 within its 13,650 goal.

Not run: the top's whole sign-off on these layouts, check-top-drc-markers, ``make handoff`` and ``signoff run
--release``. The clock table of doc/integration.rst shows the means at 500 to 516 ps at SS against the target of
about 450 ps. A trial of the same scripts with the tree builder's leaves aimed at 37.5 ps placed them at 442 to 455 ps
and kept every routed check, but put the top's feed to the merger's ``cfg_`` pins at 29.2 ps against its 30 ps share
at FF. That change is not in this run.

Run 3 (commit ``0b49110``, figures recorded)
---------------------------------------------

``make -j 2 signoff THREADS=6 SIGNOFF_RECORD=--record``, then ``make -j 2 handoff THREADS=6``, in a fresh clone. It
carried the trees' leaf aim of 37.5 ps, the merger's 25 ps hold assumption on ``cfg_`` and ``rst_n`` (run 36 of
runs/runs.rst) and the partitions' power budgets in the top's IR-drop run. make signoff ended after 96 minutes with exit
code 0 (part of the time beside a CI rehearsal and two release runs)::

   SIGNOFF PASS cluster_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN supercluster_builder (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
   check_drc_markers: 914 M4.W.3 markers, 17 SRAM footprints
   check_drc_markers: PASS

The record check does not judge a run that writes the record. The top's only open item is rule M4.W.3, tried again
under version 1.6d of the sign-off command: 914 markers, every one over an SRAM stand-in, the row of signoff/pending.
Every own check passed; their figures are those of run 4 below, which built the same layouts. runs/signoff.csv holds
this run's figures (commit ``a17eb3e``).

make handoff then stopped at the top with ``missing input: build/budget_tables/budgets.json``, because only make
budget-tables wrote the tables. The top's hand-off now writes them itself (commit ``669e348``), and with that change it
wrote its 10 files on this run's build.

On this run's build, ``signoff run --release`` gave::

   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their record check passed against the figures that the run had just written.

Run 4 (commit ``669e348``, release 1.0)
---------------------------------------

``make -j 2 signoff THREADS=6``, then ``make -j 2 handoff THREADS=6``, in a fresh clone of release 1.0 with an empty
build folder. make signoff ended after 102.5 minutes with exit code 0 (beside release runs on run 3's build), and
make handoff 5 seconds later with exit code 0::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN supercluster_builder (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
   check_drc_markers: 914 M4.W.3 markers, 17 SRAM footprints
   check_drc_markers: PASS
   handoff: cluster_merger: 13 files in build/handoff/cluster_merger
   handoff: cluster_tile: 13 files in build/handoff/cluster_tile
   handoff: supercluster_builder: 10 files in build/handoff/supercluster_builder

Every level's record check passed against runs/signoff.csv of run 3. The final DEFs of all three levels are byte for
byte those of run 3, and the own checks printed the same lines. The top's manifest names commit ``669e348`` with a
clean working tree, and its pin order equals the committed table. The sign-off command's drc ran its deck on a sample
of each die's windows, as it does by default: 52 of 256 at the tile, 36 of 162 at the merger and 264 of 1320 at the
top.

============================== =====================================================================================
Own check                      Result
============================== =====================================================================================
check-floorplan-all            every level passes; utilization 63.8% (tile) and 57.7% (merger) placed, channels
                               11.88 to 11.92 um
check-reset-x                  pass
check-exchange-latency         pass: label latency 2 cycles, event interval 324, latency 417 (workload case)
check-scan-shift-all           pass: 56 chains of 395 to 396 (tile), 36 of 330 to 331 (merger), 8 of 169 to 170
check-routed-all               pass: setup / hold at SS +18.6 / +30.5 (tile), +32.9 / +29.4 (merger), +45.6 / +33.8
                               ps (top); hold at FF +10.8, +10.0, +14.1 ps
check-shares-all               hold buffers 2.79%, 1.80%, 2.12%; SLVT 6.3%, 8.7%, 30.6%
check-flat-timing              no setup or hold misses at SS or FF in either mode; insertion at most 465.4 ps (SS),
                               skew 30.0 (tile), 20.9 ps (merger), 28.6 ps at the port registers (SS)
check-budgets                  every class within its share at SS and FF, both modes; top into merger 29.2 ps at FF
                               (bound 25)
check-clock-slew-all           worst 56.4 (tile), 42.6 (merger), 67.5 ps (top) at SS, limit 80
equiv-all                      every level's final netlist equivalent to its RTL with scan_en low
check-top-drc-markers          pass: all 914 M4.W.3 markers over the 17 SRAM stand-ins
============================== =====================================================================================

The whole runs read: tile setup +21.1 ps, hold +10.5 ps, 85.56 mW, IR drop 0.91%; merger setup +25.6 ps, hold
+4.7 ps, 19.67 mW, IR drop 0.68%; top setup +48.8 ps, hold +10.8 ps, 241.83 mW with the partitions at their budgets,
IR drop 1.22%. The die areas are 24,312.6, 13,644.9 and 130,095.9 um2, within their goals.

``signoff run --release`` gave for the top, on run 3's build and again on this run's::

   FAIL  drc          3 of 4 items passed, 4599 s
           fail rule/M4.W.3: 914 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF FAIL supercluster_builder (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

A release admits no pending row, so the top cannot pass it while the M4.W.3 row is open (914 markers in both runs).
On this run's build the partitions' ``--release`` runs gave::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 5 (commit ``bde1174``, release 1.1)
---------------------------------------

``make -j 2 signoff THREADS=6``, then ``make handoff THREADS=6``, in a fresh clone of release 1.1 with an empty build
folder. make signoff ended after 132 minutes with exit code 2, on the one own check that signoff/pending lists, and make
handoff with exit code 0::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN supercluster_builder (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
   SIGNOFF OPEN supercluster_builder_tower_mask (not signed off): 31 passed; open: drc; not applicable: antenna, faults
   check scan_chain_ends: FAIL (first and last flops within 20.0 um of their scan_in and scan_out pins; far: 1 {scan_out[2] 21.5 um})
   make[2]: *** [eco/tower_mask/eco.mk:103: eco-check-floorplan-supercluster_builder] Error 2
   handoff: supercluster_builder: 10 files in build/handoff/supercluster_builder

Release 1.0's three final DEFs are byte for byte those of run 4, and every record check passed, the ECO's against the
figures that its trial run recorded. The ECO's final DEF differs from that trial's in the place of a few new cells and
fill cells: the trial ran the stage with five threads and this run with six. Its figures moved by less than the record's
margin (setup +48.7 against +48.3 ps; both counted 819 nets rerouted). The ECO's frozen check counted 383 cells added,
none removed, resized or moved, and 819 nets rerouted, within the goals of 410, 0, 0, 0 and 830. The top's manifest
names commit ``bde1174`` with a clean working tree, and its pin order equals the committed table.

================================================ =====================================================================
Own check                                        Result
================================================ =====================================================================
check-floorplan-all                              every level passes on its placed DEF
check-reset-x                                    pass; on the ECO's copy pass, with bit 31 and revision 2 read back
check-exchange-latency                           pass: label latency 2, interval 324, latency 417; on the ECO's copy
                                                 2, 324 and 407 (its workload masks 3% of the towers)
check-scan-shift-all                             pass: 56 chains of 395 to 396 (tile), 36 of 330 to 331 (merger), 8 of
                                                 169 to 170 (top); the ECO's top 8 of 169 to 171
check-routed-all                                 pass at every level; the ECO's top +45.2 / +33.8 ps at SS, hold +14.1
                                                 ps at FF
check-shares-all                                 hold buffers 2.79%, 1.80%, 2.12%, the ECO's top 2.05%; SLVT 6.3%,
                                                 8.7%, 30.6%, the ECO's top 29.1%
check-flat-timing                                no misses at SS or FF in either mode, release 1.0's top and the
                                                 ECO's; insertion at most 465.5 ps, skew 28.4 ps at the port registers
check-budgets                                    every class within its share, both tops; into the tiles at most
                                                 366.5 of 400 ps at SS with the ECO
check-clock-slew-all                             worst 56.4 (tile), 42.6 (merger), 67.5 ps (both tops) at SS
equiv-all                                        every level's final netlist and the ECO's equivalent to their RTL
check-top-drc-markers                            pass: all 914 M4.W.3 markers over the 17 SRAM stand-ins, at both tops
check-event-count                                pass on release 1.0's RTL and on the ECO's copy; its trial with bit 14
                                                 stuck fails on that bit alone
eco-check-floorplan-supercluster_builder         fail on scan_chain_ends alone, as release 1.0's final DEF does
                                                 (signoff/pending)
================================================ =====================================================================

``signoff run --release`` on this run's build gave::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL supercluster_builder (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults
   SIGNOFF FAIL supercluster_builder_tower_mask (not signed off): 31 passed; failed: drc; not applicable: antenna, faults

A release admits no pending row, so neither top can pass it while the M4.W.3 row is open.

Run 6 (commit ``c0a0c83``, release 1.2)
----------------------------------------

``make -j 2 signoff THREADS=6``, then ``make handoff THREADS=6``, in a fresh clone of release 1.2 with an empty build
folder and the layout at its pinned six threads. make signoff ended after 89 minutes with exit code 0, and make
handoff with exit code 0::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN supercluster_builder (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
   fail rule/M4.W.3: 900 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   fingerprint: supercluster_builder equals doc/fingerprint_supercluster_builder.txt (56410 instances, ...)
   handoff: supercluster_builder: 12 files in build/handoff/supercluster_builder

Every record check passed against the figures of the build of the same layout inputs (runs/release_1.2_layout.rst),
and every level's final layout equals its committed fingerprint, so the clean checkout rebuilt the base exactly. The
top's manifest names commit ``c0a0c83`` with a clean working tree, and its pin order equals the committed table.

================================================ =====================================================================
Own check                                        Result
================================================ =====================================================================
check-floorplan-all, check-floorplan-final-all   every level passes on its placed and its final DEF; chain ends within
                                                 20 um everywhere; utilization without fill 67.5% (tile), 59.9%
                                                 (merger)
check-reset-x                                    pass, 901 cycles from an unknown start, revision 3 read back
check-exchange-latency                           pass: label latency 2, interval 324, latency 407 (workload with 3% of
                                                 towers masked)
check-scan-shift-all                             pass on the final netlists: 56 chains of 397 to 398 (tile), 36 of 331
                                                 to 332 (merger), 8 of 183 (top), 0 wrong bits
check-routed-all                                 pass at every level, SS and FF
check-shares-all                                 hold buffers 2.81%, 1.77%, 2.17%; SLVT 6.6%, 8.9%, 28.1%
check-flat-timing                                no misses at SS or FF in either mode; insertion at most 453.9 ps, skew
                                                 40.4 ps at the port registers, 24.3 ps in a tile, 18.9 in the merger
check-budgets                                    every class within its share; into the tiles at most 299.3 of 400 ps
                                                 at SS and at least 32.1 of 30 ps at FF
check-clock-slew-all                             worst 60.9 (tile), 50.9 (merger), 55.3 ps (top) at SS
equiv-all                                        every level's final netlist equivalent to its RTL, spares in
check-top-drc-markers                            pass: all 900 M4.W.3 markers over the 17 SRAM stand-ins
check-event-count                                pass; its trial with bit 14 stuck fails on that bit alone
check-spares-all, check-spares-fault             pass at every level; the merger's trial fails on the floating input
                                                 and on the missing island, as it must
check-fingerprint-all                            every level equals its committed fingerprint
================================================ =====================================================================

The partitions' whole runs read: tile setup +23.7 ps, hold +11.0 ps, 84.4 mW, IR drop 0.75%; merger setup +31.0 ps,
hold +7.0 ps, 19.9 mW, IR drop 0.71%. The top: setup +60.0 ps, hold +13.2 ps, 242.3 mW, IR drop 1.22%.

``signoff run --release`` on this run's build gave::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL supercluster_builder (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

A release admits no pending row, so the top can't pass it while the M4.W.3 row is open; its 900 markers are those of
the whole run, every one over an SRAM stand-in.

Run 7 (commit ``29bee5f``, release 1.3)
----------------------------------------

``make -j 2 signoff THREADS=6 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=6``, in a fresh clone of release
1.3's commit with an empty build folder, the layout at its pinned six threads and the metal-only stage at its pinned
four. make signoff ended after 164 minutes with exit code 2, and make handoff with exit code 0::

   SIGNOFF PASS cluster_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN supercluster_builder (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
   fail rule/M4.W.3: 900 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN supercluster_builder_release_1_3 (not signed off): 30 passed; open: drc; not applicable: antenna, faults, record
   fail rule/M4.W.3: 888 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   fingerprint: supercluster_builder equals doc/fingerprint_supercluster_builder.txt (56410 instances, ...)
   fingerprint: supercluster_builder equals doc/release_1_3/fingerprint_supercluster_builder.txt (56410 instances, ...)
   release 1.3 thread trial: the stage at 6 threads is refused, as it must be
   release 1.3 equivalence: the final netlist differs from release 1.2's RTL, as it must

Every level's rebuilt layout equals its committed fingerprint, wires included, so the clean checkout rebuilt release
1.2's base exactly, and the stage then gave release 1.3's committed fingerprint. The partitions' and release 1.2's
top's figures written by ``--record`` equal those of run 6 (runs/signoff.csv did not change for them). The M4.W.3
row of release 1.2's top was tried again and failed as before, with the same 900 markers.

The exit code comes from one own check. make signoff's last call runs the own checks and release 1.3's steps in a
sub-make that shares the run's two job slots, and release 1.3's marker check, which had no order against release
1.3's sign-off, ran ahead of it while the release's final DEF was not yet written::

   check_drc_markers: FAIL no build/eco/release_1_3/build/supercluster_builder/final/supercluster_builder.def

Run by hand in the same tree once make handoff had ended, it passed::

   check_drc_markers: 888 M4.W.3 markers, 17 SRAM footprints
   check_drc_markers: PASS

make signoff now runs the marker check in a make call of its own after the rest (commit after ``29bee5f``). Every
other check of the run passed.

================================================ =====================================================================
Own check                                        Result
================================================ =====================================================================
release 1.2: every check of run 6                pass, with run 6's figures (floorplan and scan rules, reset-X,
                                                 exchange latency, scan shift, routed gate, shares, flat timing,
                                                 budgets, clock slew, equivalence, marker check, event count, spares
                                                 and their fault trial, fingerprints)
release13-stage                                  56 nets changed, 0 router violations, setup +60.6 ps at SS and hold
                                                 +13.2 ps at FF after, revision 4
release13-equiv, release13-equiv-start           equivalent to the patched RTL after a four-cycle reset; not
                                                 equivalent to release 1.2's RTL, as it must be
release13-test                                   model self-test 11 of 11, cases equal to the model's
release13-checks                                 on release 1.3's final layout: floorplan and scan rules, reset-X
                                                 (revision 4, status bit 6 known), exchange latency, scan shift
                                                 through the top's 8 chains, routed gate at SS and FF, shares, flat
                                                 timing at SS and FF in both modes, budgets, clock slew, equivalence,
                                                 event count, spares with the 22 taken into use left out, pin order
release13-drc-markers                            failed in make signoff, run ahead of release 1.3's sign-off; pass by
                                                 hand after it: all 888 M4.W.3 markers over the 17 SRAM stand-ins
release13-fingerprint, release13-threads-trial   equal; the stage at six threads refused on its thread count
release13-mask-list                              V1 to V6 and M2 to M7 differ, nothing else
================================================ =====================================================================

Release 1.3's whole run reads setup +59.4 ps at SS, hold +13.2 ps at FF and +30.1 ps at SS, 242.3 mW, IR drop
1.22%, 56 nets rerouted and no cell added, moved, removed or resized, the bench's event interval 324 and latency 407
cycles, as release 1.2's top within a tenth of a picosecond. make handoff wrote release 1.2's three levels and
release 1.3's top (build/handoff/release_1_3/supercluster_builder, 14 files with the mask list and both spare tables).

``signoff run --release`` was run on the build of the layout inputs, whose fingerprints equal those of this run:

::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2's top was not run with ``--release`` again: run 6 failed it on the M4.W.3 row alone, on the same layout.
Release 1.3's top can't pass it either, since a release admits no pending row and its M4.W.3 row is open. Its
``--release`` run was started on that build and had not ended when these records were written.

Run 8 (commit ``ed71e88``, release 1.4)
----------------------------------------

``make -j 2 signoff THREADS=6 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=6``, in a fresh clone of release
1.4's commit with an empty build folder and the layout at its pinned six threads, started before other work. make
signoff ended after 107 minutes with exit code 0, and make handoff with exit code 0::

   SIGNOFF PASS cluster_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN supercluster_builder (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
   fail rule/M4.W.3: 876 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   fingerprint: cluster_tile equals doc/fingerprint_cluster_tile.txt (168963 instances, ...)
   fingerprint: cluster_merger equals doc/fingerprint_cluster_merger.txt (79427 instances, ...)
   fingerprint: supercluster_builder equals doc/fingerprint_supercluster_builder.txt (58275 instances, ...)
   thread trial: the top at 4 layout threads is refused, as it must be

The partitions were rebuilt to their committed fingerprints, wires included, before the top's floorplan started, so
their layouts are release 1.2's, and the top was rebuilt to release 1.4's fingerprint. The partitions' figures written
by ``--record`` equal those of runs 6 and 7. The top's M4.W.3 row was tried again and failed as before, with 876
markers, every one over an SRAM stand-in.

================================================ =====================================================================
Own check                                        Result
================================================ =====================================================================
check-floorplan-all, check-floorplan-final-all   pass at every level, placed and final (chains, chain ends, enable
                                                 tree, pins, channels, utilization)
check-reset-x                                    pass: control outputs known after a two-cycle reset from X, four
                                                 readbacks with the identity at revision 5
check-exchange-latency                           pass: labels 2 cycles to the neighbour on every link, event interval
                                                 324 and latency 407 cycles
check-scan-shift-all                             pass: 56, 36 and 8 chains shifted, 0 wrong bits
check-routed-all                                 pass at SS and FF at every level
check-shares-all                                 hold buffers 2.81%, 1.77%, 1.73%; SLVT 6.6%, 8.9%, 27.6%
check-flat-timing                                pass at SS and FF in both modes: setup +37.3 ps and hold +27.8 ps at
                                                 SS, hold +10.9 ps at FF; insertion 481.8 ps; port-register skew
                                                 20.4 ps; mean arrivals at SS 464.2 (own), 462.0 to 462.1 (tiles),
                                                 463.5 ps (merger), at FF 302.0, 304.5 to 304.6 and 304.5 ps
check-budgets                                    pass on every path class at SS and FF, both modes; into the tiles
                                                 304.6 of 400 ps at SS, at least 45.9 of 30 ps at FF
check-clock-slew-all                             pass: worst 60.9 (tile), 50.9 (merger), 59.1 ps (top) at SS
equiv-all                                        equivalent at every level
check-top-drc-markers                            pass: 876 M4.W.3 markers over the 17 SRAM stand-ins
check-event-count, -fault                        pass; the fault trial reads bit 14 wrong, as it must
check-flag-proof, -fault                         pass (induction and 40-cycle bounded run); the faulty copy fails
                                                 the bounded run at step 4, as it must
check-spares-all, check-spares-fault             pass at every level (top: revision 5, 848 spares, farthest logic
                                                 cell 20.8 um); both fault trials fail as they must
check-access-all, check-access-fault             pass: 2,800, 1,200 and 2,658 pins, none without access; the fault
                                                 copy fails on its one covered pin alone
check-fingerprint-all, top-threads-trial         equal; the top at four layout threads refused on its thread count
================================================ =====================================================================

The top's whole run reads setup +64.7 ps at SS, hold +11.9 ps (worst corner), 242.4 mW, IR drop 1.22% and the
bench's event interval 324 and latency 407 cycles. make handoff wrote the three levels' views into build/handoff/
(12 files for the top, with its spare and tie-cell table of 917 cells, its fingerprint, budgets.json and the pin
order).

``signoff run --release`` was run on the partitions in the build of the layout inputs, whose fingerprints equal this
run's, and on the top in this run's tree after make handoff::

   SIGNOFF PASS cluster_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL supercluster_builder (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

The top can't pass ``--release`` while its M4.W.3 row is open: a release admits no pending row, and the row's 876
markers are the same as in the whole run. The metal-only trial then ran in the same tree (runs/trial_1_4.rst, run 4).

Run 9 (commit ``687eb7a``, release 1.4 with the widened own checks)
--------------------------------------------------------------------

The scan check and the flat clock figures were widened after run 8 (runs/own_check_coverage.rst), and three fault
trials joined the own checks. ``make -j 2 signoff THREADS=6 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=6``,
ran in a fresh clone of commit ``687eb7a`` with an empty build folder. make signoff ended after 96 minutes with exit code
0, and make handoff with exit code 0::

   SIGNOFF PASS cluster_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN supercluster_builder (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
   fail rule/M4.W.3: 876 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   fingerprint: supercluster_builder equals doc/fingerprint_supercluster_builder.txt (58275 instances, ...)

Every level was rebuilt to its committed fingerprint, so the layouts are run 8's, and the figures that ``--record``
wrote equal those of run 8 (runs/signoff.csv is unchanged). Every own check passed, as in run 8, with these new or
changed lines::

   scan trace: 1467 flops, 268 of 268 chains traced port to port, 8 own chains of 183 to 184 flops, 260 chains
     through partitions (260 partition pins, 0 to 0 flops of the level's own on the way)
   SCAN-SHIFT: 268 chains of 1 to 184 flops, 248 shifts, 64737 output bits checked, 0 wrong
   scan shift fault trial: PASS
   flat_timing trial: PASS (the check fails on u_tile_1's skew, as it must)
   equivalence: supercluster_builder: equivalent (exit 0, 1 s, 49607 fill, decap and tap cells left out)
   equivalence fault trial: scan_out[67] scan_out[125] swapped FAIL as expected, differing at scan_out[125]
   check_drc_markers: 876 M4.W.3 markers, 17 SRAM footprints

Flat timing read the tile's skew as 25.0 ps at SS and 18.1 ps at FF with the write clocks counted, and every mean
arrival as in run 8. The ``--release`` runs were not repeated: no layout, RTL, constraint or limit changed, and the top's ``tool:`` row,
whose text alone changed, keeps the top from passing ``--release`` as before.
