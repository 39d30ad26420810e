First synthesis
===============

We synthesized every level at the SS corner with the functional-mode constraints (``make synth-all``), then the tile
again at each value of ``SWEEP_ROWS``, to choose R for the planned total of 320,000 cells. The sources were commit
``6d1ba88`` with a clean ``rtl/``, whose content hash was ``aea0af80d71e`` (the first 12 digits of
``cd rtl && sha256sum *.sv | sha256sum``). For the sweep, only the package constant was changed in a copy of the same
sources.

Cell counts
-----------

Cells include the SRAM instances and tie cells. Flops are plain ``DFFHQN`` cells, which are swapped for scan flops
after the floorplan. The clock gates are the instantiated ``ICGx1`` cells, all kept.

====================== ========= ======== ======= =========== ====== ============ ======= ==========
Level                  Instances Cells    Flops   Clock gates SRAMs  Area (um2)   SLVT    All copies
====================== ========= ======== ======= =========== ====== ============ ======= ==========
cluster_tile (R = 2)   4         74,657   21,332  5           4      12,666.1     6.4%    298,628
cluster_tile (R = 6)   4         93,705   22,747  13          4      15,249.2     7.0%    374,820
cluster_merger         1         32,429   11,818  176         1      5,980.7      4.0%    32,429
supercluster_builder   1         3,555    1,357   0           0      560.2        0.4%    3,555
====================== ========= ======== ======= =========== ====== ============ ======= ==========

The four tiles hold 89% of the cells, and the top's own logic is small. The tile grew by about 13,000 cells during
the day, mostly when the accumulator got its 48 direct-mapped partial slots. SLVT stays well under 35% of the cells at
every level with the default price of leakage, and LVT takes 1 to 18%.

Sweep rows
----------

The tile grows by about 4,800 cells a row, on a base of about 65,000 that does not depend on R (tower store, seed
finder, label ring, accumulator and exchange). The sweep window holds a stage register of 17 x 16 bits a row, and its
comparators and pickers grow with it.

====== ============ =========== ============ ==============================
R      Tile cells   Tile flops  Tile area    Total (4 tiles, merger, top)
====== ============ =========== ============ ==============================
2      74,657       21,332      12,666.1     334,612
3      80,684       21,682      13,427.4     358,720
4      84,635       22,036      14,023.8     374,524
6      93,705       22,747      15,249.2     410,804
9      107,473      23,815      17,046.6     465,876
====== ============ =========== ============ ==============================

R = 2 comes nearest the planned total, 4.6% above it, and no value reaches it. At R = 2 a sweep takes 22 cycles, the
tile is busy for at most 306 of its 324 cycles, and the last supercluster leaves at most 470 cycles after the last
tower word, as the cycle budget of the specification gives. The counts moved with the RTL during the day: before the
accumulator change, R = 3 and R = 4 both lay within 2.5% of 320,000. Placement of an earlier tile added about 6% to
its synthesized count, so the total after layout will lie near 355,000 if that holds.

Timing
------

Synthesis builds for the clock and trades spare time for area, so its layout estimate meets 693 ps with a few ps to
spare at every level. The timing of the netlists without layout repair (ideal clocks, wires by fan-out, no buffers on
nets with many loads) shows where that repair must work. A build for speed shows how deep the logic is.

====================== ================ ============================= ===========================
Level                  Estimate slack   Without repair, worst (total) Shortest period, speed build
====================== ================ ============================= ===========================
cluster_tile (R = 2)   3 ps             -78 ps (-4,144 ps)            496 ps
cluster_merger         3 ps             -151 ps (-2,067 ps)           374 ps
supercluster_builder   2 ps             +2 ps                         272 ps
====================== ================ ============================= ===========================

OpenSTA on the same netlists with the committed constraints, without wires, meets every path (tile +35 ps at
``xchg_phi_change_out``, merger +24 ps at ``rb_data``, top +64 ps).

The paths that set these figures:

- Tile, accumulator. The slot terms are chosen from ``u_accumulator.select_quad_sum`` by ``select_link`` and
  ``select_index`` and added into the 64 slot sums in the same cycle. ``select_link[55]`` has 58 loads ahead of a
  buffer with 47 more, and eight nets drive many register pins (394 for the one into
  ``u_accumulator.decode_operand``). All 20 worst endpoints without repair are partial sums of link 2, and these are
  the deepest paths of the tile at any period (455 ps of logic in the speed build). Since the wide selects were
  registered per row, the seed finder and the sweep window no longer show among them.
- Tile, exchange outputs. One register (``u_exchange.link_change``) drives all three ``xchg_*_change_out`` pins through
  one inverter. The three pins lie on two edges, so each should have its own register.
- Merger, readback. The 64-way read of the pending window table into ``rb_data`` is decoded from
  ``cfg_req_address_q`` in the same cycle, through an inverter with 34 loads (-151 ps without repair).
- Merger, window lookup. ``u_window_table.round_entry`` reads one of 256 entries (four event copies of 64) by the
  event number and the seed's ET bin. It is the latest path by the estimate and the deepest of the merger (354 ps of
  logic in the speed build). The levels of the 64-way seed maximum (``u_rounds.u_seed_select``) follow within 1 ps.
- Merger, calibration. ``u_calibration.pair`` misses by 31 ps without repair.
- Top. The 32-bit event counter, the readback queue pointers and the header check of the packet decoder are the
  latest paths, all with margin.

Synthesis also warned of an unknown value from power-up through ``u_reset.core_rst_n`` in ``rtl/top_reset.sv``, which
reaches the tiles' reset inputs.

Not checked
-----------

- No layout timing: the figures above come from synthesis and from OpenSTA without parasitics or a clock tree.
- The equivalence check was not run; the stages for it are in ``build/LEVEL/synth/stages``.
- An early sign-off run (``--early`` on each level's netlist) passed the sdc, constrained and exceptions checks at all
  three levels. It judges the constraints only, with ideal clocks.
