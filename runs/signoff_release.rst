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
