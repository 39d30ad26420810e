Layout fingerprint trial
========================

Release 1.2's routed databases are rebuilt by make and not stored, so each level's final layout is pinned by a
committed fingerprint (doc/fingerprint_LEVEL.txt, written by flow/fingerprint.py): the sha256 of one line "name master
x y orient" for every component of the final DEF, fill, decaps, taps, spares and blocks included, beside the instance
counts, the layout thread count and the versions of the router and synthesis. ``make check-fingerprint-all`` compares
every rebuilt level with its committed fingerprint, and the metal-only trial of the time (eco/revision_4/, since
removed) depended on it.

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

Wires and the metal-only stage (release 1.3)
--------------------------------------------

A metal-only change leaves the instances as they are, so from release 1.3 each fingerprint also holds a digest of the
routed shapes and vias of each layer from M2 to M9 (``wires_M2`` to ``wires_M9``, each a sha256 and a count of lines,
defined in the file's header). Release 1.2's files were written again from a rebuild of its layout inputs at commit
``42c8fe2``: the instance digests and every other line were equal to the committed ones, and only the wire lines were
added. Release 1.3's top has its own file, doc/release_1_3/fingerprint_supercluster_builder.txt, with the stage's
thread count (``stage_threads 4``), which ``make release13-fingerprint`` compares.

``make release13-threads-trial`` runs the stage again in a tree of its own at six threads and compares its result with
the committed file::

   fingerprint: supercluster_builder differs from doc/release_1_3/fingerprint_supercluster_builder.txt
     stage_threads   committed 4, built 6
   fingerprint: supercluster_builder FAIL, the rebuilt layout is not the committed one
   release 1.3 thread trial: the stage at 6 threads is refused, as it must be

As with the layout, the refusal rests on the recorded count: the stage's wires at six threads had the same digests as
at four. A wire digest was seen to fail on copies of the top's DEF with one M4 wire moved (only ``wires_M4`` differed)
and with one via between M4 and M5 moved (only ``wires_M5``).

Not covered
-----------

- Layer M1 and the cut layers have no digest of their own: a via counts on the routing layer above its cut, and M1
  holds the cells' pins and rails, which the instance digest covers.
- The thread count in a fingerprint is the one that make passed to the router, not one read from the database. The
  stage stamps hold the count, so a build folder made at another count is rebuilt before it is compared.
- A clean checkout has the committed fingerprints but not the per-instance listings, so a refusal there names the
  differing counts and digest only.
