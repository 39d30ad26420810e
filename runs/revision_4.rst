Metal-only trial: revision 4
============================

We moved the identity revision of release 1.2's routed top from 3 to 4 on a copy, with eco/revision_4/metal.tcl, to
show that the base takes a change on the metal layers alone. The trial is not a release, and its script is the start
of the next such change. Its RTL and test changes are patches (eco/revision_4/rtl.patch, tests.patch) that make
applies to a copy in build/eco/revision_4/src, and its sign-off configuration is
signoff/supercluster_builder_revision_4.toml, with the top's locked limits, [frozen] against release 1.2's final DEF
with the base layers kept, and goals of no cell added, moved or removed and at most 8 nets rerouted.

make starts the stage only after ``make check-fingerprint-all`` has found every rebuilt level equal to its committed
fingerprint (runs/fingerprint_trial.rst). The stage reads the revision from the connections (a bit is 1 where the high
tie of its pair drives the readback gate), moves the gate input of each changed bit to the net of the other tie of
its pair, takes the old wires off those nets and routes only them. There is no repair, since the nets are constants.
It ran at four threads, with 4 s of routing::

   revision before: 3, target 4
   revision bit 0: 1 load(s) from the high tie (_07067_) to the low tie (_08379_)
   revision bit 1: 1 load(s) from the high tie (_07072_) to the low tie (_08380_)
   revision bit 2: 1 load(s) from the low tie (_07079_) to the high tie (_08385_)
   detailed route violations: 0
   revision after: 4
   revision changes: 0 cells added, 0 removed, 0 resized, 0 moved (fill included); 6 tie nets changed, 6 nets rerouted

Each new wire is one M2 segment under 1 um, because each pair sits beside its gate. The trial's final DEF differs
from the start's in these six nets alone, and the slack is unchanged (SS setup +59.8 ps, hold +30.7 ps, FF hold
+13.2 ps at the stage's own report).

================================= ==========================================================
Check                             Result
================================= ==========================================================
Equivalence, revision 4 RTL       equivalent (``make revision-equiv``)
Equivalence, revision 3 RTL       not equivalent at readback word bits 8 to 10, as it must be
                                  (``make revision-equiv-start``)
Model, cases, reset-X at 4        pass (``make revision-test``); the unpatched reset-X bench
                                  fails on the trial's RTL
Sign-off frozen                   pass, 5 of 5 (base_layers, ports, pins, pin_order, outline)
Sign-off equiv, rtl               pass
Sign-off bench                    pass, 15 of 15 (event interval 324, latency 407)
Sign-off placement, routing       pass, 0 opens, 0 violations, 0 shorts
Sign-off goals                    pass, 7 of 7: cells added, moved, removed 0, nets rerouted 6
================================= ==========================================================

The stage, the equivalence runs, the tests and ``make revision-signoff``, which runs ``signoff run
signoff/supercluster_builder_revision_4.toml --only frozen,equiv,rtl,bench,placement,routing,goals`` (SIGNOFF PARTIAL,
7 passed), ran in the build of make signoff run 6, the clean checkout of release 1.2, after its fingerprints had
matched. The same ran first on the build of the release's layout inputs, with the same figures. Not run on the trial: mutants, coverage, gate simulation, DRC, LVS, timing sign-off, power and IR drop. The
stage's thread count (four) is held in its stamp.
