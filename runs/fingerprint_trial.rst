Layout fingerprint trial
========================

Release 1.2's routed databases are rebuilt by make and not stored, so each level's final layout is pinned by a
committed fingerprint (doc/fingerprint_LEVEL.txt, written by flow/fingerprint.py): the sha256 of one line "name master
x y orient" for every component of the final DEF, fill, decaps, taps, spares and blocks included, beside the instance
counts, the layout thread count and the versions of the router and synthesis. ``make check-fingerprint-all`` compares
every rebuilt level with its committed fingerprint, and the metal-only trial (eco/revision_4/) depends on it.

Trial
-----

The fingerprints were recorded from the build at commit ``1886d22`` with the pinned ``LAYOUT_THREADS=6``. Every level
was then built again from the same commit in an empty build folder with ``LAYOUT_THREADS=4``, and the gate was run
there::

   make BUILD=<empty folder> LAYOUT_THREADS=4 -j 2 final-all
   make BUILD=<same folder> LAYOUT_THREADS=4 revision-trial

   fingerprint: cluster_tile differs from doc/fingerprint_cluster_tile.txt
     layout_threads  committed 6, built 4
   fingerprint: cluster_tile FAIL, the rebuilt layout is not the committed one
   make: *** [flow/fingerprint.mk:41: check-fingerprint-cluster_tile] Error 1

make stopped with exit code 2 before the trial's stage, which wrote nothing.

=================== ============================ ======================================================
Build               Final DEFs                   check-fingerprint-all
=================== ============================ ======================================================
6 threads           recorded                     passes (tile, merger, top)
4 threads           byte for byte those at 6     refused on the recorded thread count
=================== ============================ ======================================================

The refusal rests on the recorded setting alone. At four threads the final DEFs of all three levels came out equal to
those at six, so the instance digest itself was not put to the test by the thread count in this release's flow. The
only thread effect on record is release 1.1's ECO stage, where five and six threads placed a few new cells and fill
differently (runs/eco_tower_mask.rst). The digest was seen to fail on a copy of the merger's final DEF with one flop
moved by 54 database units, where the compare named the instance and both of its places.

Not covered
-----------

- The digest covers instances only, not wires or vias. The base layers of a metal-only change are the cells and their
  places, which is what [frozen] base_layers compares too.
- The thread count in a fingerprint is the one that make passed to the router, not one read from the database. The
  stage stamps hold the count, so a build folder made at another count is rebuilt before it is compared.
- A clean checkout has the committed fingerprints but not the per-instance listings, so a refusal there names the
  differing counts and digest only.
