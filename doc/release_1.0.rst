Release 1.0
===========

Release 1.0 of the supercluster builder is commit ``669e348`` on main. Its figures come from one ``make signoff`` and
one ``make handoff`` in a clean checkout of that commit, run 4 of runs/signoff_release.rst, and from
``signoff run --release`` at each level. The RTL is that of RTL freeze, commit ``d7de3d7``, with R = 2.

What is in it
-------------

- the RTL of the top and of both partitions, the reference model, its generated cases and the testbench;
- the constraints of both modes at every level, the partition and clock budgets (constraints/), and the flow that
  rebuilds every level from the RTL to GDS (``make signoff``);
- the sign-off configurations and the locked limits of the three levels (signoff/), with one pending row;
- the own checks that ``make signoff`` runs after the sign-off command's whole runs;
- the hand-off: ``make handoff`` writes each level's GDS (the top's with both partitions merged), the partitions' LEF
  and Liberty at SS, TT and FF from the routed layouts, the final netlists, SPEF at SS, TT and FF, the SDC of each
  mode, the budget tables as JSON and a manifest with each file's sha256 and the commit; none of these is committed;
- the top's pin order (doc/pin_order_supercluster_builder.tsv), which the top's sign-off run holds to the final DEF;
- the integration notes for the chip's owner (doc/integration.rst) and the routed pictures (doc/pictures/).

Verdicts
--------

===================== ======================================== ===========================================
Level                 make signoff (run 4)                     signoff run --release
===================== ======================================== ===========================================
cluster_tile          SIGNOFF PASS, 29 checks passed           SIGNOFF PASS
cluster_merger        SIGNOFF PASS, 29 checks passed           SIGNOFF PASS
supercluster_builder  SIGNOFF OPEN, open: drc (rule M4.W.3,    SIGNOFF FAIL, 30 checks passed, failed: drc
                      the pending row)                         (rule M4.W.3, 914 markers)
===================== ======================================== ===========================================

The partitions are signed off. The top is not: its one open item is a ``tool:`` row (below), for which the own check
``make check-top-drc-markers`` stands in and passes. With ``--release`` nothing may be open, so the top fails it on
that row alone. Every ``--release`` run was made on run 4's build, and on run 3's as well, whose final layouts are
byte for byte those of run 4; every record check passed.

Targets
-------

============================== ============================== ==================================================
Target                         Limit                          Run 4
============================== ============================== ==================================================
Event interval                 324 cycles                     324 cycles (workload case)
Latency to the last trailer    648 cycles                     417 cycles
Boundary-label latency         4 cycles                       2 cycles, every sweep and link of the workload case
Cells                          about 320,000 placed           331,240 synthesized, 392,657 placed
Die area                       24,320 / 13,650 / 130,100 um2  24,312.6 / 13,644.9 / 130,095.9 um2
Setup, sign-off                no negative slack              +21.1 / +25.6 / +48.8 ps
Hold, sign-off                 no negative slack              +10.5 / +4.7 / +10.8 ps
Flat timing, SS and FF         no negative slack              no endpoint misses
Insertion                      at most 650 ps                 465.4 ps (flat, SS)
Skew in a partition            at most 60 ps                  30.0 (tile), 20.9 ps (merger)
Skew across the hierarchy      at most 120 ps                 28.6 ps at the port registers (SS)
Hold buffers                   under 7% of cell area          2.79 / 1.80 / 2.12%
SLVT                           at most 35% of cells           6.3 / 8.7 / 30.6%
Static IR drop                 1% a partition, 2% top         0.91 / 0.68 / 1.22%
DRC and LVS                    the kit's deck                 clean but the top's M4.W.3 on the windows read;
                                                              LVS clean
============================== ============================== ==================================================

Figures with three values are the tile's, the merger's and the top's. Power in the workload at TT reads 85.6 mW
for a tile, 19.7 mW for the merger and 241.8 mW for the whole block, with the SRAM stand-ins at their Liberty figures
inside the partitions and at the partitions' power budgets (specification, Routing and power) at the top. The README
gives every target with its check.

Open items
----------

- The top's drc on rule M4.W.3: at the top the sign-off deck reads inside the tiles' SRAM stand-ins, which have no
  layout, so the power grid's via pads on their 96 nm M4 rails stand alone (914 markers, every one over an SRAM
  stand-in). At the tile, where sign-off takes the stand-in as its LEF pins, drc passes. It is a ``tool:`` row of
  signoff/pending, and ``make check-top-drc-markers`` stands in.
- The merger's own insertion from its clock pin is 146.6 ps at SS, under the 150 to 250 ps that the specification
  states. The top's tree gives it the rest, so its mean arrival lies 5.0 ps from the target.
- The SRAMs are the kit's stand-ins with a typical timing view only, so the paths through them carry a derate in place
  of a corner, and their power is an estimate.
- Seven drawn mutants survive the release's cases within the mutant check's bars, three in the tile and four at the
  top. After the release, commit ``4243a27`` extends the reset case so that it catches one of the top's; tb/README.rst
  lists the other six with the reason why no case catches them. No whole sign-off run has been made with the
  extended case; design, bench, mutants and coverage passed with it at every level.

Not run
-------

- No DRC over every window of each die: the sign-off command's deck reads a drawn sample of the windows, 52 of 256
  at the tile, 36 of 162 at the merger and 264 of 1320 at the top (``--seed`` draws others).
- No ATPG or stuck-at fault grading of the scan chains; ``make check-scan-shift-all`` shifts every chain of each
  placed netlist, and that is all that tests the chains.
- No gate-level simulation with timing: the sign-off command simulates the synthesized and final netlists with no
  delay.
- No dynamic IR drop, electromigration or crosstalk analysis; the kit carries no current limits.
- No characterised views of real SRAMs.
