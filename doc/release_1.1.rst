Release 1.1
===========

Release 1.1 of the supercluster builder is commit ``bde1174`` on main. It adds masked towers (specification, Masked
towers): with bit 31 of the thresholds register set, every tower that the link layer flags as bad in bit 15 enters its
tile with ET zero. The change is an ECO on release 1.0's routed top. The partitions are release 1.0's, unchanged. The
figures come from one ``make signoff`` and one ``make handoff`` in a clean checkout of that commit, run 5 of
runs/signoff_release.rst, and from ``signoff run --release`` at each level and on the ECO's configuration.

What changed
------------

- Bit 31 of the thresholds register is ``mask_enable`` (read and write, reset 0), and the identity register reads
  revision 2. A write of the bit is seen from the next event whose sof follows it, from word 0 on, also when its last
  payload word comes in the cycle just before the sof.
- The RTL change, the model's change, the new ``mask`` case, the changed cases and the bench's ``+cases`` plusarg are
  patches in eco/tower_mask/ that make applies to a copy (build/eco/tower_mask/src/). Release 1.0's RTL, constraints
  and flow are as they were, and make still rebuilds release 1.0's routed top from them.
- ``eco/tower_mask/eco.tcl`` edits release 1.0's final top database: it adds the cells, legalizes them with every
  other cell locked, repairs only the new logic and the nets it touched, routes only those nets again, and writes the
  final views. Its record is runs/eco_tower_mask.rst.
- signoff/supercluster_builder_tower_mask.toml is the ECO's sign-off configuration, with the top's locked limits, a
  frozen table against release 1.0's final DEF and goals on the frozen figures.
- The hand-off of 1.1 is the ECO's top with release 1.0's partitions (``make handoff``).

With the release come a testbench of cluster_tile alone (the tile's extra bench), a run of 16,385 events that reads
the event count (``make check-event-count``), the partitions' own insertion range derived again in the specification
(at most 250 ps at SS, with no lower bound, since no budget needs one), and further drawn DRC windows
(runs/drc_windows.rst).

Verdicts
--------

=================================== ======================================== ===========================================
Configuration                       make signoff (run 5)                     signoff run --release
=================================== ======================================== ===========================================
cluster_tile                        SIGNOFF PASS, 29 checks passed           SIGNOFF PASS
cluster_merger                      SIGNOFF PASS, 29 checks passed           SIGNOFF PASS
supercluster_builder (release 1.0)  SIGNOFF OPEN, 30 passed, open: drc       SIGNOFF FAIL, 30 passed, failed: drc
supercluster_builder_tower_mask     SIGNOFF OPEN, 31 passed, open: drc       SIGNOFF FAIL, 31 passed, failed: drc
=================================== ======================================== ===========================================

The partitions are signed off. The top of release 1.1 is not: its one open item is the same ``tool:`` row as release
1.0's, drc rule M4.W.3 over the tiles' SRAM stand-ins, for which ``make eco-check-top-drc-markers`` stands in. With
``--release`` nothing may be open, so both top configurations fail there on that row alone. Every record check passed.
make signoff ended with exit code 2, on the one own check that signoff/pending lists (Open items); every other own check
passed on release 1.0's levels and on the ECO's top (runs/signoff_release.rst, run 5).

The ECO
-------

The ECO's goals were set from its plan before its first run (signoff/supercluster_builder_tower_mask.toml):

================= ========== ============ ======================================================================
Figure            Goal       Run 5        From the plan
================= ========== ============ ======================================================================
cells_added       at most    383          352 tower gates, the register, 21 cells of write, readback and mask
                  410                     distribution logic, and 10% for repair's buffers
cells_moved       0          0            no placed cell moves
cells_removed     0          0            nothing is taken out but fill, which the free sites get again
nets_rerouted     at most    819          the 375 nets that the change touches and about 380 new ones, with 10%
                  830
================= ========== ============ ======================================================================

None was resized. The router also rewired some neighbours of the changed nets while it cleared its spacing
violations, which makes up the difference between the 758 nets that the stage routed again or added and the
sign-off command's count. The slack of the touched paths on release 1.0's extracted layout and on the ECO's:

========================================== =============== =============== ============== ==============
Paths                                      Setup SS before Setup SS after  Hold FF before Hold FF after
========================================== =============== =============== ============== ==============
pin registers to the tile registers        +109.1 ps       +106.8 ps       +15.7 ps       +15.8 ps
tile registers to the tile pins            +226.1 ps       +117.0 ps       +56.0 ps       +56.2 ps
mask register to the tile pins             \-              +81.2 ps        \-             +157.5 ps
into the control registers                 +45.6 ps        +45.2 ps        +14.1 ps       +14.1 ps
into the readback word                     +114.5 ps       +60.1 ps        +18.9 ps       +18.9 ps
========================================== =============== =============== ============== ==============

The top's share into the tiles, which the ECO's gates lengthen, reaches at most 366.5 ps of its 400 ps at SS and at
least 42.4 ps at FF against 30 ps (``make eco-check-budgets``). The ECO's final netlist is proved equal to the patched
RTL (sign-off's equiv and rtl, and ``make eco-equiv-supercluster_builder``), and the bench, coverage and mutants ran on
the patched copy.

Targets
-------

============================== ============================== ==================================================
Target                         Limit                          Run 5 (tile / merger / top of release 1.1)
============================== ============================== ==================================================
Event interval                 324 cycles                     324 cycles (workload case, 3% of towers masked)
Latency to the last trailer    648 cycles                     407 cycles (417 with release 1.0's workload)
Boundary-label latency         4 cycles                       2 cycles, every sweep and link of the workload case
Cells                          about 320,000 placed           331,277 synthesized, 393,040 placed
Die area                       24,320 / 13,650 / 130,100 um2  24,312.6 / 13,644.9 / 130,095.9 um2
Setup, sign-off                no negative slack              +21.1 / +25.6 / +48.3 ps
Hold, sign-off                 no negative slack              +10.5 / +4.7 / +11.0 ps
Flat timing, SS and FF         no negative slack              no endpoint misses
Insertion                      at most 650 ps                 465.5 ps (flat, SS)
Skew in a partition            at most 60 ps                  30.0 (tile), 20.9 ps (merger)
Skew across the hierarchy      at most 120 ps                 28.4 ps at the port registers (SS)
Hold buffers                   under 7% of cell area          2.79 / 1.80 / 2.05%
SLVT                           at most 35% of cells           6.3 / 8.7 / 29.1%
Static IR drop                 1% a partition, 2% top         0.91 / 0.68 / 1.22%
DRC and LVS                    the kit's deck                 clean but the top's M4.W.3 on the windows read;
                                                              LVS clean
============================== ============================== ==================================================

Power in the workload at TT reads 85.6 mW for a tile, 19.7 mW for the merger and 241.8 mW for the whole block, with
the SRAM stand-ins at their Liberty figures inside the partitions and at the partitions' power budgets at the top.

Open items
----------

- The top's drc on rule M4.W.3, at supercluster_builder and at the ECO's configuration alike (914 markers each, every
  one over an SRAM stand-in): a ``tool:`` row of signoff/pending for each, with ``make check-top-drc-markers`` and
  ``make eco-check-top-drc-markers`` standing in.
- The floorplan rules on the ECO's final DEF fail on one item that release 1.0's final DEF fails too: the last flop of
  the top's chain 2 lies 21.5 um from its ``scan_out`` pin against the project's 20 um rule. The rule holds on release
  1.0's placed DEF, where ``make check-floorplan-all`` reads it, and a later stage of release 1.0's flow moved the
  cell. The ECO moves no cell, so it stays, in signoff/pending. ``scan_out[2]`` meets its budget in both modes.
- The SRAMs are the kit's stand-ins with a typical timing view only, so the paths through them carry a derate in place
  of a corner, and their power is an estimate.
- Mutant survivors within the mutant check's bars: at the tile 11 and 107, argued equivalent, and 2, which the tile's
  bench catches but which a release counts, since it reads the design's own bench alone; at the top 27 and 96, argued
  equivalent, and 10, which ``make check-event-count`` catches outside the bench (tb/README.rst). The equivalence of
  the four is reasoning from the RTL and was not proved.

Not run
-------

- No DRC over every window of each die. The sign-off command's deck reads a drawn sample of windows. With the further
  ``--seed`` draws on release 1.0's layouts it has read 167 of the tile's 256 windows, 110 of the merger's 162 and 651
  of the top's 1320, with no marker outside the known M4.W.3 row (runs/drc_windows.rst).
- No ATPG or stuck-at fault grading of the scan chains; ``make check-scan-shift-all`` and
  ``make eco-check-scan-shift-supercluster_builder`` shift every chain, and that is all that tests the chains.
- No gate-level simulation with timing: the sign-off command simulates the synthesized and final netlists with no
  delay.
- No dynamic IR drop, electromigration or crosstalk analysis; the kit carries no current limits.
- No characterised views of real SRAMs.

Release 1.0
-----------

Release 1.0 stays buildable from its commit: ``git checkout 669e348``, then ``make signoff`` and ``make handoff`` in a
clean checkout rebuild it and its hand-off (doc/release_1.0.rst). At release 1.1, make still rebuilds release 1.0's
three levels, since the ECO starts from release 1.0's routed top.
