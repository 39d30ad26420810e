ECO: masked towers
==================

The ECO of release 1.1 (specification, Masked towers) edits release 1.0's routed top, the final database of make
signoff run 4 (commit ``669e348``), with ``eco/tower_mask/eco.tcl``. The trials below ran on a copy of run 4's build,
with four threads, from the stage's first form to the committed one. Each took about 15 seconds to the extracted
layout. Runs 37 to 43 of runs/runs.rst are these trials.

What the stage does
-------------------

- It adds 377 cells by script: the ``mask_enable`` scan flop, six cells of its write logic (payload word of a write to
  target 0, address 0, with the reset), a NAND and ten AND gates for each of the 32 towers that the top feeds into the
  tiles in a cycle, an inverter and four buffers for the mask, and twelve cells that put bit 31 and revision 2 into
  the readback word.
- The flop joins a chain of the top at the nearest link whose two flops are both near it, and takes the nearest leaf
  of the clock tree and a leaf of the scan enable tree with room for one more load.
- Fill and decap are taken out, the new cells are legalized with every other cell locked, and the free sites are
  filled again as the finish stage fills them.
- Repair works on the new cells and the nets that the change touched, with every other cell and net held.
- The 375 touched nets lose their wires, and the router joins them and the new nets again.

Trials
------

The first trial placed the flop at the centre of the tile registers and ran no repair. Its long unbuffered wires, to the
readback in the top's region and along a chain link that ran to the south strip, gave -715 ps at SS on the path from the
flop to the tile pins::

   u_control_registers.mask_enable$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   56.3 fF  905.4 ps slew
   eco_mask_enable_inv/Y (INVx2_ASAP7_75t_R)                             29.6 fF  427.9 ps slew
   u_tile_0/feed_data[39]                                                slack -714.99 (VIOLATED)

A chain link with both flops near the register and repair of the touched nets met setup (+26.1 ps), but the path from
the flop to the tile pins then took 403 ps of the top's share of 400 ps, which repair does not see. With the flop at the
centre, its input path from the packet decoder's registers in the south strip missed by 16 ps. The committed stage puts
the flop by those registers, so that the long wire is on its output, and runs setup repair with a 50 ps margin, without
making a cell smaller and without moving any cell: without these two options repair traded the new gates' drive for
area, and moved a placed cell off a sagging supply rail.

===== ========================================== =========== ============= =========== ===========
Trial Change                                     WNS SS (ps) Share to tile Cells moved Cells added
===== ========================================== =========== ============= =========== ===========
37    flop at the tile registers, no repair      -715.0      \-            0           376
38    chain link with both flops near, repair    +26.1       403 ps        \-          \-
39    stronger mask drivers, readback buffer     -16.0       \-            \-          \-
40    flop by the decoder                        +29.9       393 ps        0           382
41    the same, without setup repair             -196.1      \-            0           382
42    setup margin 50 ps                         +41.8       \-            1           384
43    no down-sizing, no cell moves (committed)  +45.1       367 ps        0           383
===== ========================================== =========== ============= =========== ===========

Share to tile is the longest delay from a top register's clock to a tile's feed pin at SS. A dash is a figure that the
trial did not give.

Slack on the touched paths
--------------------------

The stage reports, on release 1.0's extracted wires and then on its own:

========================================== =============== =============== ============== ==============
Paths                                      Setup SS before Setup SS after  Hold FF before Hold FF after
========================================== =============== =============== ============== ==============
pin registers to the tile registers        +109.1 ps       +106.8 ps       +15.7 ps       +15.8 ps
tile registers to the tile pins            +226.1 ps       +117.0 ps       +56.0 ps       +56.2 ps
mask register to the tile pins             \-              +81.2 ps        \-             +157.5 ps
into the control registers                 +45.6 ps        +45.1 ps        +14.1 ps       +14.1 ps
into the readback word                     +114.5 ps       +60.1 ps        +18.9 ps       +18.9 ps
========================================== =============== =============== ============== ==============

The ingest-to-feed path, the top's tightest at the first route (+18 ps), had +109.1 ps in release 1.0 and keeps
+106.8 ps, since no gate is added on it. The tile registers' outputs lose 109 ps to the AND gates and keep +117.0 ps,
and the mask register's path to the tile pins, the longest of the top's share into the tiles, has +81.2 ps.

The stage's summary::

   eco netlist: 377 cells and 377 nets added
   eco placement: 0 start cells moved
   eco routing: 375 start nets and 383 new nets routed
   detailed route violations: 0
   eco changes: 383 cells added, 0 removed, 0 resized, 0 moved; 375 start nets rerouted, 383 nets added

Repair added six buffers on long wires and changed the threshold voltage of 83 new cells. The sign-off command's
frozen check counts 383 cells added, none moved, removed or resized, and 819 nets rerouted: the router also rewired
neighbours of the changed nets while it cleared its spacing violations.

Checks of the ECO
-----------------

- The equivalence of the ECO's netlist with the patched RTL, and the sign-off command's equiv and rtl checks, passed.
- The floorplan rules, run on the ECO's final DEF, fail on one item, which release 1.0's final DEF fails too: the last
  flop of the top's chain 2 lies 21.5 um from its ``scan_out`` pin, against the 20 um rule. The rule held on release
  1.0's placed DEF, where make signoff checks it, and the cell moved in the later stages of release 1.0's flow. The
  ECO moves no cell, so it stays, listed in signoff/pending. ``scan_out[2]`` meets its budget in both modes.
- The check also found that its trace from a scan port to its partition stopped at hold repair's delay cells, which
  only a routed layout has. It now follows them, and so reads the merger's four scan inputs right.
