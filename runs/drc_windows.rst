DRC windows
===========

The sign-off command's drc check runs the kit's deck on a drawn sample of each die's windows, about a fifth of them:
52 of the tile's 256, 36 of the merger's 162 and 264 of the top's 1320. A run with ``--seed N`` draws another sample.
To read more of each die, further draws ran on the final layouts of release 1.0 (make signoff run 4, commit
``669e348``), each as ``signoff run signoff/LEVEL.toml --only drc --seed N -j 2`` or ``-j 3`` with its own ``--out``,
and ``flow/drc_windows.py`` placed every window that a draw read on the die's grid. The partitions' layouts are release
1.1's too, and the ECO changes the top only in its channels.

Results
-------

=============== ===================== ================= ============================================================
Level           Draws (seed)          Windows read      Findings
=============== ===================== ================= ============================================================
cluster_tile    default, 2 to 6       167 of 256 (65%)  every draw clean: no marker outside the rules that stock
                                                        blocks break too
cluster_merger  default, 2, 3, 5, 6   110 of 162 (68%)  every draw clean in the same way
top             default, 2, 3, 4      651 of 1320 (49%) only M4.W.3, every marker over an SRAM stand-in (914,
                                                        1106, 2044 and 1120 markers), as ``check_drc_markers.py``
                                                        found; every other rule clean
=============== ===================== ================= ============================================================

The draws overlap, so each new one reads fewer windows that no draw read before: at the tile the second to the sixth
added 39, 29, 19, 17 and 11, at the merger the second to the fifth 27, 20, 14 and 13, and at the top the second to the
fourth 156, 123 and 108. No draw of the tile read a window of its column 0 (x 0 to 9.7 um, bar one row), which its four
SRAM stand-ins fill, and no draw of the merger read its columns 0 or 26, at its two ends. Whether the sampler leaves
out windows that hold little but a black box or the die's edge was not found out. ``flow/drc_windows.py`` lists the
windows that no draw read, row by row, for each die. Draws of the merger with seeds 4 and 7 and of the tile with seed 14 were stopped
to give their cores to other runs, and are not counted.

Each draw of a partition took 8 to 15 minutes, and one of the top 55 to 105 minutes, beside the other runs of the day.
Reading every window would take some 25 draws at a partition and over 30 at the top, since the draws overlap, and was
not done.

Not run: the deck over every window of any die, and any draw on the ECO's final layout beyond its whole run's own
sample.

Release 1.2
-----------

After make signoff run 6 (a clean checkout of release 1.2, commit ``c0a0c83``) further draws ran on its final
layouts in the same way, each with ``-j 2`` or ``-j 3`` and its own ``--out``, beside the ``--release`` runs:

=============== ===================== ================= ============================================================
Level           Draws (seed)          Windows read      Findings
=============== ===================== ================= ============================================================
cluster_tile    default, 2, 3, 4      139 of 256 (54%)  every draw clean: no marker outside the rules that stock
                                                        blocks break too
cluster_merger  default, 2, 3, 4      99 of 162 (61%)   every draw clean in the same way
top             default, 2            425 of 1320 (32%) only M4.W.3, every marker over an SRAM stand-in (900 and
                                                        1096 markers), as ``check_drc_markers.py`` found; every other
                                                        rule clean
=============== ===================== ================= ============================================================

Each new draw of the tile added 39, 28 and 20 windows, of the merger 27, 20 and 16, and of the top 161. A draw of the
tile took about 20 minutes, one of the merger about 11 and the top's 60. The spare islands add cells of kinds that the
layouts already held, and no draw found a judged marker but M4.W.3 over the stand-ins. Draws with seed 5 at both
partitions were stopped to give their cores to the ``--release`` runs, and are not counted.

The top's M4.W.3 row tried again
--------------------------------

``signoff run signoff/supercluster_builder.toml --only drc -j 4`` ran once more, with its own ``--out``, on release
1.4's top rebuilt from commit ``4f3a253`` (every fingerprint equal), with sign-off 1.6d. It took 2,451 s and ended as
before::

   OPEN  drc          3 of 4 items passed, 2451 s
           fail rule/M4.W.3: 876 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others

``make check-top-drc-markers`` on that run's markers read ``876 M4.W.3 markers, 17 SRAM footprints`` and passed, so
every marker still lies over an SRAM stand-in, and the row stays open as a ``tool:`` item.
