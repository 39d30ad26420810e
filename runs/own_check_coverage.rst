Scan chains through the partitions and SRAM write clocks in the flat check
==========================================================================

Two own checks covered less than the requirements ask. At the top, 260 of the 268 scan chains run from a top
``scan_in`` port through a partition and back to a top ``scan_out`` port, and the return wire from the partition's
``scan_out[k]`` pin to the top port was in no check. The flat check's clock figures left out the tower-store SRAMs'
write clocks. Both checks were widened and run on release 1.4's layout, rebuilt from commit ``4f3a253`` at six layout
threads, whose fingerprints equal the committed ones at every level (the top: 58,275 instances, digest
``5433f6d5...``). No layout, constraint or RTL changed.

Scan chains
-----------

Before the change:

- the chain trace (tests/scan_shift/chains.tcl) ended a top chain at the first partition pin and only counted it;
- the top's shift simulation had the partitions as empty port lists, so it shifted the top's own 8 chains;
- equivalence removed the whole ``scan_out`` port at every level, although the top's RTL ties only ``scan_out[7:0]`` to
  zero and wires the other 260 bits to the partitions. The top's check compared 73 outputs.

A swapped, open or inverted return wire would therefore have passed every check, and the chain-to-port pairing in the
integration notes would have been wrong for that chain.

After it, the trace continues from the same partition's ``scan_out[k]`` and fails unless the chain reaches the top port
of its own index. The chain table gives each chain's shift length, inversion and partition pin. The simulation models
each partition as one flop a chain, generated from its RTL port list. The top's equivalence holds ``scan_out[7:0]`` at
zero in the netlist copy and compares the rest (341 outputs)::

   scan trace: 1467 flops, 268 of 268 chains traced port to port, 8 own chains of 183 to 184 flops, 260 chains
     through partitions (260 partition pins, 0 to 0 flops of the level's own on the way)
   SCAN-SHIFT: 268 chains of 1 to 184 flops, 248 shifts, 64737 output bits checked, 0 wrong
   equivalence: supercluster_builder: equivalent (exit 0, 2 s, 49607 fill, decap and tap cells left out)

The partitions' runs are unchanged: 56 chains of 397 to 398 flops in the tile and 36 of 331 to 332 in the merger, each
shifted through every flop with 0 wrong bits, and both equivalent.

Fault trials. ``make check-scan-shift-fault`` swaps the drivers of ``scan_out[67]`` (a chain through u_tile_1) and
``scan_out[125]`` (one through u_tile_2) in a copy of the top's shift netlist. ``make equiv-scan-fault`` runs the top's
equivalence on the same copy::

   SCAN-SHIFT: 268 chains of 1 to 184 flops, 248 shifts, 64737 output bits checked, 240 wrong
   SCAN-SHIFT: wrong bits at scan_out[67]:120 scan_out[125]:120
   scan shift fault trial: scan_out[67] scan_out[125] swapped FAIL as expected, at those outputs alone
   equivalence fault trial: scan_out[67] scan_out[125] swapped FAIL as expected, differing at scan_out[125]

The checker's report names only the first differing point, so the equivalence trial's "those outputs alone" rests on
that one point. The trace was also run once by hand on copies of the top's final database: with the two return wires
swapped it stopped with "scan_in[67] ends at scan_out[125] through u_tile_1/scan_in[3]" and the reverse, and with
``u_tile_3/scan_out[10]`` disconnected it reported that pin as not connected. With an inverter added on
``scan_out[70]`` the trace and the simulation passed and recorded the chain as inverted, and equivalence found the
copy not equivalent at ``scan_out[70]``. These copies were not kept.

The metal-only trial's two equivalence runs (``make trial14-equiv trial14-equiv-main``, runs/trial_1_4.rst) were
run again with the same outputs compared, on the trial stage rebuilt on this layout: the trial's final netlist equals
the trial's RTL (exit 0, 20 s) and differs from main's (exit 1, first at ``sc_data[8]``), as it must.

Weaknesses that remain:

- An inversion on a wire between the top and a partition is recorded in the chain table and expected by the
  simulation, so only equivalence finds it.
- The trace does not check that ``scan_in[j]`` reaches the partition pin that the package's chain counts give it.
  Equivalence compares the partitions' input pins with ``scan_en`` at 0 and finds a swapped forward wire.
- At the top each partition is one flop a chain, so a partition's own chain lengths and inversions are checked only by
  that partition's run.
- The held range ``scan_out[7:0]`` is written in the Makefile, not taken from the package. A change of the top's chain
  count would make equivalence fail, not pass.

SRAM clock pins in the flat check
---------------------------------

The flat check (flow/flat_timing.tcl) and the budget check (flow/check_budgets.tcl) took their sinks from the
timer's register clock pins. These hold an SRAM clock pin only where it starts an output arc, so each tower-store
SRAM gave its read clock ``rclk`` and not its write clock ``wclk``. Both checks now take every clock pin of every
edge-triggered register, as the clock tree stage's insertion figure and the clock slew check already did.

=========================== ================= =================
Figure                      Before (run 8)    After
=========================== ================= =================
Sinks in a tile             22,237            22,241
Tile skew, SS               24.3 ps           25.0 ps
Tile skew, FF               18.1 ps           18.1 ps
Tile mean arrival, SS       462.0 to 462.1 ps 462.0 to 462.1 ps
Tile mean arrival, FF       304.5 to 304.6 ps 304.5 to 304.6 ps
Insertion, SS (flat)        481.8 ps          481.8 ps
Merger skew, SS and FF      18.9, 15.0 ps     18.9, 15.0 ps
=========================== ================= =================

Every figure of the top and the merger is the same, and flat setup and hold, insertion, skew, mean arrivals and
port-register skew pass at SS and FF in both modes. ``make check-budgets`` passes on every path class at SS and FF in
both modes. Read on the tile alone at SS with the 5% derate, each write clock lies within 0.7 ps of its SRAM's read
clock (246.0 to 250.5 ps against 246.7 to 249.8 ps), since the tree gives each SRAM's two clock pins one buffer, and
bank 1's write clock is now the tile's latest sink, 16.3 ps after the tile's mean of 234.2 ps and within the
specification's 25 ps.

Fault trial. ``make check-flat-timing-fault`` gives the wire to ``u_tile_1/u_store.g_bank[2].u_ram.u_ram/wclk`` a
delay of 100 ps in place of its extracted one and runs SS in ``func``::

   flat_timing: SS func trial: 100 ps on the wire from u_tile_1/sram_clkbuf3450/Y to u_tile_1/u_store.g_bank[2].u_ram.u_ram/wclk
   flat_timing: SS func FAIL 8 endpoints miss hold, beside 0 that signoff/pending lists
   flat_timing: SS func FAIL skew_u_tile_1 121.6 ps, over 60 ps
   flat_timing trial: PASS (the check fails on u_tile_1's skew, as it must)

The hold misses are paths into that SRAM's write data pins, now captured 100 ps late. The same trial was run once with a
copy of the check that takes the old sinks: it failed on the 8 hold misses alone and read u_tile_1's skew as 24.3 ps,
so the old check measured nothing of the late write clock.

Not run again: the sign-off command's runs, whose checks these changes do not touch, and the hand-off, whose budget
table takes the flat figures (``make budget-tables`` was run and gives the tile skew above).
