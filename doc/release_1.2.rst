Release 1.2
===========

Release 1.2 of the supercluster builder is commit ``c0a0c83`` on main. It is a new layout of cluster_tile,
cluster_merger and supercluster_builder with spare cells and a revision on kept tie cells, so that the next fix can be
made on the metal layers alone, on wafers whose base layers are already made. Its function is release 1.1's, masked
towers included, and the identity register reads revision 3. The figures come from one ``make signoff`` and one ``make
handoff`` in a clean checkout of that commit, run 6 of runs/signoff_release.rst, and from ``signoff run --release`` at
each level.

What changed
------------

- The masked-tower change of release 1.1 is in the RTL, the model, the case generator, the cases and the bench of
  main (commit ``81fe9d3``). The partitions' own files did not change. The mask gates stay between the tile registers
  and the tile pins (specification, Masked towers).
- The revision (identity bits 15:8) comes from a pair of kept tie cells for each bit, beside the readback gates
  (rtl/revision_ties.sv, synthesis keeps them, flow/spares.tcl places them).
- Every level has spare islands on a grid over its standard-cell area, created after global placement and legalized
  with the rest (flow/spares.tcl, specification, Spare cells and revision). The spare flops are in the chains, which
  stay at most 400 flops with the chain counts of release 1.0.
- The clock tree and route stages put back a chain end flop that repair takes past 20 um from its port. In release 1.0
  the clock tree stage's setup repair had moved the last flop of the top's chain 2 to 21.5 um.
- The top's route stage gives a delay cell to a partition input whose share at FF would fall under its bound (the
  first build read 29.5 ps against 30 at a tile feed pin).
- The floorplan and scan rules read the final layouts as well as the placed ones, with utilization counted without
  fill, decap and taps, and the scan shift runs on the final netlists.
- An own spare check at every level (``make check-spares-all``), with fault trials on a floating spare input and a
  missing island.
- The layout's thread count is pinned at six (``LAYOUT_THREADS``) and each level's final layout has a committed
  fingerprint (doc/fingerprint_LEVEL.txt), which ``make check-fingerprint-all`` holds a rebuilt level to.
- A metal-only trial on a copy of the routed top sets revision 4 (eco/revision_4/, runs/revision_4.rst). It is not a
  release.
- The masked-tower ECO's patches, make include and sign-off configuration left main. Release 1.1 still builds from
  commit ``bde1174``.

Verdicts
--------

=================================== ======================================== ===========================================
Configuration                       make signoff (run 6)                     signoff run --release
=================================== ======================================== ===========================================
cluster_tile                        SIGNOFF PASS                             SIGNOFF PASS
cluster_merger                      SIGNOFF PASS                             SIGNOFF PASS
supercluster_builder                SIGNOFF OPEN, open: drc                  SIGNOFF FAIL, failed: drc
=================================== ======================================== ===========================================

The partitions are signed off. The top is not: its one open item is the ``tool:`` row of drc rule M4.W.3 over the
tiles' SRAM stand-ins (900 markers, every one over a stand-in), for which ``make check-top-drc-markers`` stands in.
With ``--release`` nothing may be open, so the top fails there on that row alone. Every own check passed
(runs/signoff_release.rst, run 6).

Targets against measured figures
--------------------------------

================================= ========================= ============================================================
Target                            Limit                     Release 1.2 (run 6)
================================= ========================= ============================================================
Event interval, latency           324 and 648 cycles        324 and 407 cycles (workload with 3% of towers masked)
Label exchange                    4 cycles                  2 cycles
Setup, sign-off, SS               no negative slack         tile +23.7, merger +31.0, top +60.0 ps
Hold, sign-off, SS and FF         no negative slack         tile +11.0, merger +7.0, top +13.2 ps
Flat setup and hold, SS and FF    no negative slack         no endpoint misses
Insertion                         at most 650 ps            453.9 ps (flat, SS)
Skew in a partition, across       60 ps, 120 ps             tile 24.3, merger 18.9 ps; 40.4 ps at the port registers
Mean clock arrivals (spec.)       450 +/- 25 ps at SS       partitions 433.2 to 438.4 ps; top's own registers 412.9 ps
                                                            (a miss, Open items)
Clock-path slew                   80 ps                     60.9, 50.9, 55.3 ps at SS
Top's share into the tiles        400 ps at SS, 30 at FF    299.3 ps at SS, at least 32.1 ps at FF
Hold buffers                      under 7% of cell area     2.81%, 1.77%, 2.17%
SLVT                              at most 35% of cells      6.6%, 8.9%, 28.1%
Chains                            at most 400 flops         398, 332, 183
Chain ends (project)              20 um from the scan pin   within it on every final layout
Spares                            25 um reach; about 1% in  14.4, 15.9, 20.9 um; 1.02%, 1.02%, top 11.1% by distance
                                  the partitions            alone
Static IR drop                    1% a partition, 2% top    0.75%, 0.71%, 1.22%
Tile power                        86.6 mW (its budget)      84.4 mW, spare flops on the tree
Die areas                         24,320, 13,650, 130,100   24,312.6, 13,644.9, 130,095.9 um2, the outlines of RTL
                                  um2                       freeze
================================= ========================= ============================================================

Spare census and the metal-only procedure are in doc/integration.rst (Metal-only changes).

Open items
----------

- The top's drc on rule M4.W.3 (signoff/pending, a ``tool:`` row), as in releases 1.0 and 1.1.
- The SRAMs are the kit's stand-ins with a typical timing view only, so the figures that rest on them are estimates.
- The top's own registers' mean clock arrival at SS is 412.9 ps, 37.1 ps ahead of the 450 ps target and outside the
  25 ps that the specification allows (release 1.1: 442.5 ps). The partitions lie within it (433.2 to 438.4 ps), the
  skew between port registers is 40.4 ps against 120, and flat timing passes. The top's tree read 439.1 ps at the
  clock tree stage on estimated wires, so the estimate missed the extracted figure by 26 ps against 11 in release 1.1.
  The cause was not found in this release (doc/integration.rst, Open items).
- Mutant survivors within the bars (tb/README.rst), the same as release 1.1's.
- The fingerprint trial refused a start rebuilt at four threads on its recorded setting alone: its layouts came out
  byte for byte those at six (runs/fingerprint_trial.rst).

Not run
-------

- DRC over every window of each die: the deck reads a drawn sample, and the further draws after the release run are
  in runs/drc_windows.rst.
- ATPG or fault grading of the scan chains, gate-level simulation with timing, and dynamic IR drop, electromigration
  or crosstalk analysis.
- On the metal-only trial: mutants, coverage, gate simulation, DRC, LVS, timing sign-off, power and IR drop.
