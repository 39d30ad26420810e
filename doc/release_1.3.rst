Release 1.3
===========

Release 1.3 of the supercluster builder is the first change made on release 1.2's base layers alone, as if release
1.2's wafers were held before the first metal. It adds status bit 6 (``masked``), which tells software that the mask
has zeroed a tower, and the identity register reads revision 4. Its partitions and their layouts are release 1.2's. Its
top is release 1.2's top, rebuilt from main and checked against the committed fingerprints, with a scripted metal-only
stage (eco/release_1_3/). The figures come from one ``make signoff`` and one ``make handoff`` in a clean checkout of
the release commit ``29bee5f``, run 7 of runs/signoff_release.rst.

What changed
------------

- Status bit 6 (``masked``), sticky: a word that the ingest writes to the tiles with flag bit 15 in one of its eight
  towers, while ``mask_enable`` is in force for that word, sets it at the end of cycle n + 2 for a word at the pins in
  cycle n (interface specification, Control registers; specification, Masked flag). No port or trailer bit changes.
- The identity register reads revision 4 (0x5CB0_0402 at R = 2).
- The RTL, model, case generator, cases, bench and reset-X bench of release 1.3 are patches in eco/release_1_3/ that
  make applies to a copy. Main's own files stay release 1.2's, which builds the base.
- The metal-only stage takes 19 spare gates and three spare flops of the top into use and moves revision bits 0 to 2
  to the other tie cell of their pairs. No cell is added, moved, removed or resized, and fill stays. The 56 changed
  nets are routed with every other net held and spliced back, and the stage fails if any other net's wires differ
  from release 1.2's (runs/release_1_3_stage.rst).
- Every level's fingerprint carries a digest of the routed shapes and vias of each layer from M2 to M9. Release 1.2's
  were written again from a rebuild whose instance digests equal the committed ones, and release 1.3's top has its
  own, with the stage's pinned thread count (runs/fingerprint_trial.rst).
- Equivalence of the final netlist with the patched RTL starts both designs from ``rst_n`` held low for four cycles,
  since the spare registers can't be paired from power-up alone. The same proof against release 1.2's RTL fails, as
  it must.
- The cause of the top's early clock is found on release 1.2's database (runs/top_clock_arrival.rst). Its fix needs a
  new layout and is planned for the next one.

Mask list
---------

The layers whose shapes differ between release 1.2's and release 1.3's top GDS (``make release13-mask-list``, a
layer-by-layer comparison of the merged shapes):

========= ====== ============ =========
GDS layer Layer  XOR (um2)    Masks
========= ====== ============ =========
21/0      V1     0.050        new
20/0      M2     3.740        new
25/0      V2     0.120        new
30/0      M3     4.950        new
35/0      V3     0.083        new
40/0      M4     11.461       new
45/0      V4     0.078        new
50/0      M5     8.369        new
55/0      V5     0.035        new
60/0      M6     3.430        new
65/0      V6     0.015        new
70/0      M7     2.413        new
========= ====== ============ =========

M1, V7, M8, V8, M9 and every base layer are unchanged. The rule fails the comparison on any layer outside V1 to M7.

Verdicts
--------

=================================== ======================================== ===========================================
Configuration                       make signoff (run 7)                     signoff run --release
=================================== ======================================== ===========================================
cluster_tile                        SIGNOFF PASS                             SIGNOFF PASS
cluster_merger                      SIGNOFF PASS                             SIGNOFF PASS
supercluster_builder (release 1.2)  SIGNOFF OPEN, open: drc                  SIGNOFF FAIL, failed: drc (run 6)
supercluster_builder_release_1_3    SIGNOFF OPEN, open: drc                  not ended when this was written; it can't
                                                                             pass while the drc row is open
=================================== ======================================== ===========================================

The partitions are signed off, and their layouts are release 1.2's. Neither top is: each is open only on the
``tool:`` row of drc rule M4.W.3 over the tiles' SRAM stand-ins (900 markers at release 1.2's top, 888 at release
1.3's, every one over a stand-in, which ``make check-top-drc-markers`` and ``make release13-drc-markers`` check). With
``--release`` nothing may be open, so a top fails there on that row alone. The partitions' ``--release`` runs were made
on the build of the layout inputs, whose fingerprints equal run 7's. Every own check passed; release 1.3's marker check
failed in make signoff only because it ran ahead of the release's sign-off, and passed after it
(runs/signoff_release.rst, run 7).

Targets against measured figures
--------------------------------

================================= ========================= ============================================================
Target                            Limit                     Release 1.3 (run 7)
================================= ========================= ============================================================
Cells added, moved, removed,      0 each                    0, 0, 0, 0
resized
Nets rerouted                     at most 60                56
Frozen layers                     V7, M8, V8, M9 unchanged  unchanged; base layers and clock tree as in release 1.2
Event interval, latency           324 and 648 cycles        324 and 407 cycles
Setup, sign-off, SS               no negative slack         +59.4 ps
Hold, sign-off, SS and FF         no negative slack         +30.1 ps at SS, +13.2 ps at FF
Flat setup and hold, SS and FF    no negative slack         no endpoint misses
Insertion, skew at port registers 650 ps, 120 ps            453.9 ps, 40.4 ps at SS
Mean clock arrivals (spec.)       450 +/- 25 ps at SS       partitions 433.3 to 438.4 ps; own registers 413.7 ps (Open)
Top's share into the tiles        400 ps at SS, 30 at FF    308.3 ps at SS, at least 32.4 ps at FF
Static IR drop, top               2%                        1.22% (242.3 mW, workload at TT)
================================= ========================= ============================================================

Open items
----------

- The top's drc on rule M4.W.3 (signoff/pending, a ``tool:`` row for release 1.2's top and one for release 1.3's), as
  in every release since 1.0.
- The SRAMs are the kit's stand-ins with a typical timing view only, so the figures that rest on them are estimates.
- The top's own registers' mean clock arrival at SS (413.7 ps against 425 to 475 ps). The cause is found, and the fix
  waits for a new layout, since release 1.3 keeps release 1.2's tree.
- Three changes of the flag's logic survive the bench: a clear that wins over a set at the same edge, and a set one
  edge early or late. No stimulus can put a status clear at the edge of a set or the one after, and the
  specification leaves the read latency of a status read free, so the bench can't tell them apart at the ports
  (tb/README.rst, Masked flag mutants). The edge of the set is fixed by the RTL and the model's self-test.
- A held clock net is a special net in the stage's routing session, so the new wires beside it keep the deck's
  spacing but not the clock's rule of double spacing, and the stage does not count them.

Not run
-------

- DRC over every window of the die: the deck reads a drawn sample, and further draws are in runs/drc_windows.rst.
- ATPG or fault grading of the scan chains, gate-level simulation with timing, and dynamic IR drop, electromigration
  or crosstalk analysis.
