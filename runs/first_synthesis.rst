First synthesis
===============

We synthesized every level at the SS corner with the functional-mode constraints (``make synth-all``), then the tile
again at each value of ``SWEEP_ROWS``, to choose R for the planned total of 320,000 cells. The sources were commit
``aeb8bd0`` with one change in the working tree, ``SWEEP_ROWS = 2`` in ``rtl/supercluster_pkg.sv``. The content hash
of ``rtl/`` was ``7698583bd4bd`` (the first 12 digits of ``cd rtl && sha256sum *.sv | sha256sum``). For the sweep,
only the package constant was changed in a copy of the same sources.

Cell counts
-----------

Cells include the SRAM instances and tie cells. Flops are plain ``DFFHQN`` cells, which are swapped for scan flops
after the floorplan. The clock gates are the instantiated ``ICGx1`` cells, all kept.

====================== ========= ======== ======= =========== ====== ============ ======= ==========
Level                  Instances Cells    Flops   Clock gates SRAMs  Area (um2)   SLVT    All copies
====================== ========= ======== ======= =========== ====== ============ ======= ==========
cluster_tile (R = 2)   4         75,714   21,135  5           4      12,697.0     7.0%    302,856
cluster_tile (R = 6)   4         92,616   22,410  13          4      15,162.1     9.6%    370,464
cluster_merger         1         32,454   11,818  176         1      5,985.3      4.3%    32,454
supercluster_builder   1         3,562    1,359   0           0      560.7        0.6%    3,562
====================== ========= ======== ======= =========== ====== ============ ======= ==========

The four tiles hold 89% of the cells, and the top's own logic is small. The tile grew by about 12,000 cells in the
last changes of the day, which gave the accumulator 48 direct-mapped partial slots. SLVT stays well under 35% of the cells at every level with the default price of
leakage, and LVT takes 1 to 17%.

Sweep rows
----------

The tile grows by about 4,200 cells a row, on a base of about 67,300 that does not depend on R (tower store, seed
finder, label ring, accumulator and exchange). The sweep window holds a stage register of 17 x 16 bits a row, and its
comparators and pickers grow with it.

====== ============ =========== ============ ==========================
R      Tile cells   Tile flops  Tile area    Total (4 tiles, merger, top)
====== ============ =========== ============ ==========================
2      75,714       21,135      12,697.0     338,872
3      79,473       21,450      13,383.9     353,908
4      84,221       21,769      13,959.7     372,900
6      92,616       22,410      15,162.1     406,480
9      105,188      23,373      16,981.9     456,768
====== ============ =========== ============ ==========================

R = 2 comes nearest the planned total, 6% above it, and no value reaches it. At R = 2 a sweep takes 22 cycles, the
tile is busy for at most 306 of its 324 cycles, and the last supercluster leaves at most 470 cycles after the last
tower word, as the cycle budget of the specification gives. The counts moved with the RTL during the day: before the
accumulator change, R = 3 and R = 4 both lay within 2.5% of 320,000. Placement of an earlier tile added about 6% to
its synthesized count, so the total after layout will lie near 360,000 if that holds.

Timing
------

Synthesis builds for the clock and trades spare time for area, so its layout estimate meets 693 ps with a few ps to
spare at every level. The timing of the netlists without layout repair (ideal clocks, wires by fan-out, no buffers on
nets with many loads) shows where that repair must work. A build for speed shows how deep the logic is.

====================== ================ ============================= ===========================
Level                  Estimate slack   Without repair, worst (total) Shortest period, speed build
====================== ================ ============================= ===========================
cluster_tile (R = 2)   3 ps             -74 ps (-4,376 ps)            569 ps
cluster_merger         0 ps             -145 ps (-1,607 ps)           375 ps
supercluster_builder   8 ps             +11 ps                        258 ps
====================== ================ ============================= ===========================

OpenSTA on the same netlists with the committed constraints, without wires, meets every path (tile +35 ps at
``xchg_phi_change_out``, merger +33 ps at ``rb_data``, top +65 ps).

The paths that set these figures:

- Tile, accumulator. The slot terms are chosen from ``u_accumulator.select_quad_sum`` by ``select_link`` and
  ``select_index`` and added into the 64 slot sums in the same cycle. ``select_link[61]`` has 95 loads, and one net
  drives 383 register pins, among them ``u_accumulator.decode_operand``. These are the deepest paths of the tile at
  any period (526 ps of logic in the speed build).
- Tile, seed finder. ``u_seed_finder.tail`` fans out to about 70 loads through one inverter and one buffer, ahead of
  the compares into ``below_greater`` (-65 ps without repair).
- Tile, sweep window. ``u_sweep_engine.body`` to ``u_window.stage_max`` is the latest path of the window, 4 ps inside
  the estimate.
- Tile, exchange outputs. One register (``u_exchange.link_change``) drives all three ``xchg_*_change_out`` pins through
  one inverter. The three pins lie on two edges, so each should have its own register.
- Merger, readback. The 64-way read of the pending window table into ``rb_data`` is decoded from
  ``cfg_req_address_q`` in the same cycle, through an inverter with 34 loads (-145 ps without repair).
- Merger, calibration. ``u_calibration.raw_q`` to ``pair`` is the latest path by the estimate (0 ps).
- Merger, window lookup. ``u_window_table.round_entry`` reads one of 256 entries (four event copies of 64), with the
  copy chosen from ``u_collect.event_number``. It is the deepest path of the merger (348 ps in the speed build).
- Top. The 32-bit event counter, the readback queue pointers and the header check of the packet decoder are the
  latest paths, all with margin.

Synthesis also warned of a read that can pass the end of an array (``halo_column_et`` in ``rtl/tile_seed_finder.sv``,
line 83) and of an unknown value from power-up through ``u_reset.core_rst_n`` in ``rtl/top_reset.sv``.

Not checked
-----------

- No layout timing: the figures above come from synthesis and from OpenSTA without parasitics or a clock tree.
- The equivalence check was not run; the stages for it are in ``build/LEVEL/synth/stages``.
- An early sign-off run of the top (``--early`` on its netlist) passed the sdc and exceptions checks and failed
  constrained on one endpoint, ``u_output_stage.merger_data[63]``, whose source is the merger's ``out_data[63]``, a
  constant.
- The partitions' sign-off configurations have no ``[[timing.port]]`` entries, so the sdc check fails their port
  delays, drivers and loads. With entries for the partition budgets added in a scratch copy, both partitions passed
  sdc, constrained and exceptions.
