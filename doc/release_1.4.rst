Release 1.4
===========

Release 1.4 of the supercluster builder is the next set of base layers of the top. It takes in release 1.3's masked
flag as RTL, brings the top's own clock to the specification's arrival, and gives later metal-only changes a new base
whose every spare can be reached. The partitions' RTL and constraints do not change, so their layouts stay release
1.2's, and make holds each rebuilt partition to its committed fingerprint, wires included, before the top uses it. The
figures come from one ``make signoff`` and one ``make handoff`` in a clean checkout of the release commit, run 8 of
runs/signoff_release.rst, unless a row names another run.

What changed
------------

- Status bit 6 (``masked``) is in main's RTL, model, case generator, cases, bench and reset-X bench, with release
  1.3's edges: a written event word at the pins in cycle n with bit 15 in one of its towers, while the mask is in
  force for it, sets the flag at the end of cycle n + 2. Software sees no difference from release 1.3 but the
  revision. The change after RTL freeze is release 1.3's change request (specification, RTL freeze).
- The identity register reads revision 5 (0x5CB0_0502 at R = 2), from the revision tie pairs.
- The interface specification states the cycle in which a status read samples the register after its header, idle
  and behind another read, and case ``mask`` reads the status at those cycles around flagged words, so that a set one
  edge early or late reads back otherwise (tb/README.rst, Masked flag mutants).
- A formal check proves that no status clear meets a set of bit 6, so a clear that would win over a set can't be seen
  at the ports (``make check-flag-proof``).
- The top's clock: the clock range is M6 to M7 at the clock tree and route stages, the clock wire layer is M7, and a
  BUFx4 between the clock port and the root buffer holds the top's own registers back to the 450 ps target, to which
  the partitions are then balanced (runs/release_1.4_layout.rst). ``make check-flat-timing`` fails any mean arrival
  outside 450 +/- 25 ps at SS or 300 +/- 25 ps at FF.
- Each partition's scan enable pin has a tree buffer of its own, after the first layout broke the tiles' pin slew.
- The top's islands are placed again on the new layout by the rules of release 1.2, all unused. ``make
  check-access-all`` finds an access point for every pin of every spare gate, spare flop and free revision tie cell
  at every level, with every other net held (runs/access_check.rst).
- The metal-only stage keeps the clock rule's spacing beside held clock wires and counts any new wire within it, and
  a metal-only trial on release 1.4's top shows a change from spares of every kind (runs/trial_1_4.rst).
- Release 1.4's top has its own fingerprint, and ``make top-threads-trial`` shows that a rebuild at four layout
  threads is refused.
- Release 1.3's patches and stage left main. Its commit builds it.

Verdicts
--------

=================================== ======================================== ===========================================
Configuration                       make signoff (run 8)                     signoff run --release
=================================== ======================================== ===========================================
cluster_tile                        SIGNOFF PASS                             SIGNOFF PASS (29 passed)
cluster_merger                      SIGNOFF PASS                             SIGNOFF PASS (29 passed)
supercluster_builder                SIGNOFF OPEN, open: drc                  SIGNOFF FAIL, failed: drc (30 passed)
=================================== ======================================== ===========================================

The partitions are signed off, and their layouts are release 1.2's. The top is not: it is open only on the ``tool:``
row of drc rule M4.W.3 over the tiles' SRAM stand-ins (876 markers, every one over a stand-in, which ``make
check-top-drc-markers`` checks). With ``--release`` nothing may be open, so the top fails there on that row alone.
The partitions' ``--release`` runs were made on the build of the same layout inputs, whose fingerprints equal run 8's,
and the top's in run 8's own tree, where it failed on the M4.W.3 row alone (876 markers). Every own
check passed, and make signoff and make handoff ended with exit code 0 (runs/signoff_release.rst, run 8).

Targets against measured figures
--------------------------------

================================= ========================= ============================================================
Target                            Limit                     Release 1.4 (run 8)
================================= ========================= ============================================================
Mean clock arrival, SS            450 +/- 25 ps             own registers 464.2, tiles 462.0 to 462.1, merger 463.5 ps
Mean clock arrival, FF            300 +/- 25 ps             own registers 302.0, tiles 304.5 to 304.6, merger 304.5 ps
Insertion, port-register skew     650 ps, 120 ps            481.8 ps, 20.4 ps at SS
Top's share into the tiles        400 ps at SS, 30 at FF    304.6 ps at SS, at least 45.9 ps at FF
Clock slew, top                   80 ps                     59.1, 52.8, 51.5 ps at SS, TT and FF
Setup, sign-off, SS               no negative slack         +64.7 ps
Hold, sign-off                    no negative slack         +11.9 ps
Flat setup and hold, SS and FF    no negative slack         no endpoint misses, both modes
Hold buffers, SLVT (top)          under 7%, at most 35%     1.73%, 27.6%
Event interval, latency           324 and 648 cycles        324 and 407 cycles
Spare pins without access         0                         0 of 2,800 (tile), 1,200 (merger), 2,658 (top)
Static IR drop, top               2%                        1.22% (242.4 mW, workload at TT)
Die area, pins, pin order         outline of RTL freeze     130,095.9 um2, 742 pins, committed order held
================================= ========================= ============================================================

Release 1.2's top read 412.9 ps for its own registers at SS, outside the range; release 1.4's estimate at the clock
tree stage reads within 3 ps of the extracted mean (runs/release_1.4_layout.rst).

The metal-only trial
--------------------

A trial on release 1.4's rebuilt top, kept as a record, made status bit 7 (odd check) and revision 6 on the metal
layers alone (runs/trial_1_4.rst, run 4). It took 25 spare gates of every kind the islands hold and two spare flops
from six islands, the nearest to the ingest and status registers and the ring 29 to 32 um beyond them, and routed 53
changed nets with every other net held, with no pin without access and no new wire within the clock rule's spacing of
a clock wire (count 0; a copy with one such wire counts 1). Its own configuration ran SIGNOFF OPEN, open only on the
same M4.W.3 row, with frozen (base layers, clock tree, ports, pins, pin order, outline, V7, M8, V8, M9) and the goals
(no cell added, moved, removed or resized; 53 nets rerouted of at most 56) passed. Equivalence with the trial's
patched RTL passed and with main's RTL failed, as it must.

Open items
----------

- The top's drc on rule M4.W.3, a ``tool:`` row of signoff/pending: the deck reads inside the tiles' SRAM stand-ins,
  which have no layout.
- The SRAMs are the kit's stand-ins with a typical timing view only, so the figures that rest on them are estimates.
- Of the top's 127 clock nets, 72 leaf nets carry no non-default rule in the database, so a metal-only change holds
  them at the deck's spacing only, and the base route already has 111 shapes inside the rule's spacing of a clock
  wire. The clock spacing count judges new wires only.
- A status read queued behind a table read, or held back by an output burst, has no fixed sampling cycle; the model
  takes a range of cycles there and the cases avoid it.
- The trial finds a synthesis net of the status write by its name, which only the fingerprint gate pins.

Not run
-------

- DRC over every window of the die (the deck reads a drawn sample of 264 of the top's 1,320 windows), ATPG or fault
  grading of the scan chains, gate-level simulation with timing, and dynamic IR drop, electromigration or crosstalk
  analysis.
- The hand-made mutants of the flag on the netlists or through the reset-X bench, and the trial's mask list and its
  stage at another thread count.
