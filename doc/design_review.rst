Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second reading of
the plan against the requirements followed. Every finding below has a failing case, a fix in the specification or the
design (or the reason for none) and the testbench run or implementation run that covers it. Bench runs are the ``+case=``
runs of the top testbench (tb/README.rst). Severity is critical, major, minor, or none where the case was not a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - critical
     - A reset released during an event leaves the rest of the event to be decoded as packet headers, which can write
       thresholds or tables. Word 288 of an over-long event does the same.
     - After reset and after every framing error the ingest hunts for an sof and discards other words. Headers carry a
       32-bit signature, zero fields and even parity. A word after word 287 that is not a header is a framing error.
     - Bench runs ``framing`` (reset released mid-event, 289-word event, short event, sof inside an event) and
       ``config`` (no change seen at readback).
   * - 2
     - major
     - No label exchange before sweep 1: a seed on a tile corner whose live neighbours lie only across the edge stops
       growing after one sweep and loses most of its ET.
     - One exchange round of seed labels after seed finding, with the halo cleared first and the change flag set.
     - Bench run ``edges`` (seeds at each tile edge, the centre corner and across the phi wrap), against the model.
   * - 3
     - major
     - Accumulator slots shared by own seeds and partials: 16 legal seeds plus one neighbour's label drop a cluster without
       a flag.
     - 16 own slots and 48 separate partial slots, one for each seed of each neighbour, so every label has a slot. The
       partials are returned to the owning tile over the exchange links.
     - Bench run ``busy`` (16 seeds in a tile with clusters across its edges, and index-0 clusters of two neighbours
       meeting in one tile).
   * - 4
     - major
     - An sof inside an event switches the write buffer, and the earlier event's rows are overwritten before its
       accumulation reads them.
     - The write buffer changes only when an event is complete. A cut event is never processed.
     - Bench run ``framing`` (sof inside an event while the previous event is still in the tiles).
   * - 5
     - major
     - A one-entry wait slot for the calibration SRAM drops table writes that meet the calibration reads.
     - A 32-entry request FIFO, at least the longest packet (32 items), with calibration reads first. Which event sees a
       write made while events flow is stated in the specification.
     - Bench run ``calibration`` (table writes between busy events, then readback).
   * - 6
     - major
     - Skew budgets add to 140 ps and leave nothing for OCV.
     - Sinks within 25 ps of their partition's mean, and the means within 25 ps of one target, so at most 100 ps.
     - ``make check-flat-timing``: 38.4 ps at SS and 29.3 ps at FF over the 11,056 port registers of the routed design.
   * - 7
     - major
     - Tile area under-estimated: about 12,300 scan flops per tile leave too little area for the logic.
     - Tile and die size recomputed from the first synthesis.
     - Placed utilization per partition from the floorplan check (runs/).
   * - 8
     - minor
     - R of 5, 7 or 8 does not divide 36 and breaks the rotating array's Jacobi update.
     - R is one of 2, 3, 4, 6 and 9.
     - The package constant and every bench run at the chosen R.
   * - 9
     - minor
     - Phi-wrap pins do not face the centre: row 0 of tile 0 and row 0 of tile 2 are 246 um apart.
     - Every exchange pin sits on the tile's inner edges, and the tile carries row 0 and the wrap corners to them through
       its own registers.
     - Pin-side check of ``make check-floorplan-all``; ``make check-exchange-latency`` (2 cycles on every link, limit 4).
   * - 10
     - none
     - The locked partition limits carry no port or latency budgets.
     - None needed: each partition's budgets are the specification's, in its own constraints.
     - Partition timing in its own constraints; ``make check-flat-timing`` in both modes at SS and FF (worst setup
       +30.2 ps, worst hold +11.4 ps).
   * - 11
     - none
     - The top's IR check would see no partition current.
     - None needed: the top's power takes each hardened block's own power, with its SRAMs at the figures that the
       IR-drop limit assumes.
     - The top's whole sign-off run: 1.17% on VDD and 1.04% on VSS at the assumed bumps, 1.87% and 1.66% with the
       partitions' own power (runs/signoff_supercluster_builder.rst).
   * - 12
     - none
     - Scan enable timed at speed die-wide by the functional port budget.
     - Held by case analysis at 0 in ``func``. See also case 16.
     - Timing in both modes at every level.
   * - 13
     - major
     - A configuration write between events N and N+1 changes the thresholds or window table of event N, still in the
       pipeline, and window writes for N+2 reach N+1 before it reads the table.
     - Each tile takes the thresholds when it starts an event and keeps them until the event is done. The merger
       writes a pending window table and copies it into one of four event copies at each event's completion; rounds read
       their event's copy.
     - Bench runs ``config`` and ``workload`` (threshold and window changes between events while earlier events are in
       flight).
   * - 14
     - major
     - Packets sent after reset and before the first event are discarded, so the first events run with reset thresholds
       and an unloaded calibration table.
     - While hunting, the ingest still decodes recognised headers and discards only other words.
     - Bench run ``config`` (full table load between reset and the first sof).
   * - 15
     - major
     - An aborted event sends nothing, so a receiver that counts trailers assigns later results to the wrong crossing.
     - Each trailer carries an event number from a 324-cycle slot counter started at the first sof after reset.
     - Bench run ``framing`` (the trailers' event numbers skip the lost events).
   * - 16
     - major
     - Case analysis removes every timing check on the scan enable tree, so a late scan enable change can leave some flops
       in shift at capture.
     - In ``shift`` the scan enable is left free and timed from its 3.0 ns input delay at 10 ns. The test controller
       leaves one 10 ns period between a scan enable change and a capture edge.
     - Shift-mode timing at every level (``signoff run --early`` in CI; the routed run is not done yet).

Release 1.1 ECO
---------------

The masked-tower change of release 1.1 was reviewed in the same way before its ECO was built, with the requirements,
the plan's ECO section and the released design's documents and RTL. These four findings were shown, and each has a
test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 17
     - major
     - A write of ``mask_enable`` whose last payload word is at the pins in the cycle before an sof reaches the register
       three cycles after that word, while word 0 of the event is already in the reorder stage. A mask there misses
       word 0: a seed with bit 15 at local row 0 survives while words 1 to 287 are masked.
     - The gates sit between the tile registers and the tile pins, where the register is already written when word 0
       passes (specification, Masked towers).
     - Bench run ``mask`` of the ECO's copy: the bit set and cleared by a write directly before an sof, with bit-15
       seeds in word 0 and word 287, checked against the model. The run fails on release 1.0's RTL and on a copy with
       the gates in the reorder stage (runs/eco_tower_mask.rst).
   * - 18
     - major
     - The ingest-to-feed path, from the south strip to the centre, was the top's tightest at the first route (+18 ps),
       and two more gate levels on it would not fit, while no placed cell may move.
     - The gates are on the tile registers' outputs, inside the top's share into the tiles.
     - The ECO stage reads the slack of that path and of the tile registers to the tile pins on release 1.0's routed
       database and again after the ECO, and ``make eco-check-budgets`` holds the top's share into the tiles to 400 ps
       at SS and 30 ps at FF (runs/eco_tower_mask.rst).
   * - 19
     - minor
     - The revision constant sits in the package that both partitions compile, so a change there changes their RTL and
       the top's check that each block passed on this RTL fails.
     - The revision of release 1.1 is set in the top's own ``top_control_registers``.
     - The ECO's whole sign-off run, check levels.
   * - 20
     - minor
     - The open DRC item is listed under the top's configuration name, so the ECO's configuration, under its own name,
       would fail drc on the same rule instead of leaving it open.
     - signoff/pending lists rule M4.W.3 for the ECO's configuration with the same tool reason, and
       ``make eco-check-top-drc-markers`` reads the ECO's markers over the SRAM stand-ins.
     - The ECO's whole sign-off run and ``make eco-check-top-drc-markers``.

Release 1.2 plan
----------------

The plan of release 1.2, a new layout of every level as the base of later metal-only changes, was reviewed in the same
way, with the requirements, the whole plan and the released design's documents and scripts. One major and four minor
findings were shown. Each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 21
     - major
     - The base is not pinned. Routed databases are rebuilt, not stored, and the router's result depends on its thread
       count (release 1.1's ECO stage placed cells and fill differently at five and six threads). A later metal-only
       change rebuilt at another count or tool version starts from other places, and its [frozen] base_layers check,
       which compares only with that rebuilt start, passes while the masks no longer fit the released base.
     - The layout's thread count is pinned (``LAYOUT_THREADS``) and held in every stage's stamp. Each level's final
       layout has a committed fingerprint (doc/fingerprint_LEVEL.txt: every instance's master, place and orientation,
       fill, decap and taps included, with the thread count and tool versions), and ``make check-fingerprint-all``
       holds a rebuilt level to it. The metal-only trial depends on it.
     - The committed fingerprints, ``make check-fingerprint-all`` in make signoff, and the trial in which a level
       rebuilt at four threads is refused (runs/fingerprint_trial.rst).
   * - 22
     - minor
     - About 1% of the top's 3,600 own cells gives four islands, while its logic lies along thin regions some 330 um and
       170 um long, which need many more for 25 um of reach. The spare check then fails the share or the distance.
     - The top's islands are sized by the distance rule alone, on 30 um squares wherever the top has logic or free rows,
       and the share that results is stated. 1% holds for the tiles and the merger.
     - ``make check-spares-all`` on every level's final layout (share, distance, grid), and its fault trial with an
       island taken out.
   * - 23
     - minor
     - The floorplan check sums every non-block instance as utilization, fill, decap and taps included, so on a
       partition's final layout it reads close to 100% against the tile's 61.5 to 72% and the merger's 55.5 to 66%.
     - On a final layout the utilization leaves out fill, decap and taps. ``make check-floorplan-final-all`` runs the
       floorplan and scan rules on the final DEFs, beside ``make check-floorplan-all`` on the placed ones.
     - Both targets at every level in make signoff; the top's release 1.0 final DEF fails its chain-end rule there
       (21.5 um), which shows the rule reading final layouts.
   * - 24
     - minor
     - The island mix named a multiplexer, which the kit does not have, and the tie rule ("every input tied, no output on
       a net") fails every spare flop in a chain, whose clock, scan input and enable are connected and whose output
       drives the next link. The spare flops also add clock power, while the tile's own power was 85.6 mW against the
       86.6 mW that its budget allows.
     - AO22 and AOI22 (with an inverter) stand in for a multiplexer. Spare flops have their own rule: data input tied,
       clock from the tree, scan input and enable connected, output to its chain link only, never a chain end. The
       tile's power is read again with its spares on the tree.
     - ``make check-spares-all`` by kind and rule, the scan shift through every chain, and the tile's sign-off power
       and the top's IR drop at the partitions' power budgets (runs/release_1.2_layout.rst).
   * - 25
     - minor
     - The plan let the mask move into the reorder stage with the bit's next value, but the ingest-to-feed path crosses
       about 340 um from the south strip with +109 ps at SS, and the bit's next value from the packet decoder to about
       320 gate inputs at the centre already missed by 16 ps with a single load in release 1.1's trials.
     - The gates stay after the tile registers, inside the top's share into the tiles.
     - The top's sign-off timing, ``make check-budgets`` (the top's share into the tiles at SS and FF), and bench run
       ``mask`` with a write just before an sof.

Release 1.3 plan
----------------

The plan of release 1.3, the masked flag and revision 4 made on release 1.2's metal layers alone, was reviewed in the
same way, with the requirements, the whole plan and release 1.2's documents, RTL and scripts. Three major and two
minor findings were shown. Each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 26
     - major
     - The tap sees ``mask_enable`` a cycle early. A write that sets bit 31 with its payload at the pins in cycle 99
       and an sof in cycle 100, with bit 15 only in word 0: in cycle 101 word 0 is in the ingest register while
       ``mask_enable`` still reads 0, and the tile registers mask the tower from cycle 102. A flag from the ingest
       register and the present bit stays clear, and a write that clears the bit sets the flag for a tower that kept
       its ET.
     - The ingest registers the written word and its flagged towers once, and the flag takes ``mask_enable`` as it
       stands a cycle later, when the tile registers apply it to the same word. The flag rises at the end of cycle
       n + 2 for a word at the pins in cycle n (specification, Masked flag). The bit's next value was tried first and
       missed setup by 278 ps (runs/release_1_3_stage.rst).
     - Bench case ``masked_flag``: writes that set and clear the bit just before an sof with bit 15 only in word 0,
       and a status clear one cycle after the set, each read back against the model.
   * - 27
     - minor
     - A tower word of an event is not what reaches the tiles. The words of an sof 300 cycles after the last accepted
       one are not written, though the ingest is in an event, and bit 127 of every packet header is tower 7's bit 15,
       so a flag qualified by a valid word alone is set by every packet.
     - The flag is qualified by ``event_write``, built from the ingest's framing nets, and the specification says that
       a cut event's written words set it.
     - Bench case ``masked_flag``: a too-close event and a burst of packets with the mask on leave the flag clear, a
       short and a cut event with a bit-15 tower set it.
   * - 28
     - major
     - The router rewires more than the changed nets. Release 1.1's ECO routed 758 touched nets and sign-off counted
       819 rerouted, and about 40 of release 1.3's nets lie in the south strip beside pin wires and the pin registers'
       clock leaves, so neighbours and clock wires move on layers meant to be held, and no [frozen] key sees a moved
       clock wire.
     - The stage routes the changed nets in a scratch session in which every other net is special and held, splices
       the new wiring back and fails if any other net differs from the start, and [frozen] keeps ``clock_tree``.
     - The stage's check of every net against release 1.2's DEF, its report of each changed net's layers, release
       1.3's sign-off (frozen, goals: 56 nets rerouted of at most 60) and the flat skew check.
   * - 29
     - major
     - The fingerprint can't pin a metal-only release. It digests instances, fill, decap and taps, which release 1.3
       leaves as they are, so 1.3's fingerprint equals 1.2's, and the stage's thread count is a make default that no
       gate holds. A second change that keeps some of 1.3's masks would pass its held-layer check against a rebuilt
       1.3 whose M4 differs.
     - Every level's fingerprint gains a digest of the routed shapes and vias of each layer from M2 to M9. Release
       1.2's are made again from a rebuild whose instance digests equal the committed ones. The stage's thread count is
       pinned and recorded in release 1.3's own fingerprint, which the gate compares.
     - The committed fingerprints of release 1.2 and 1.3, ``make check-fingerprint-all``, ``make
       release13-fingerprint``, and ``make release13-threads-trial``, in which the stage at six threads is refused.
   * - 30
     - minor
     - Taps slow existing paths. A stub of up to 20 um adds about 4 fF, and an SDFHx1's clock-to-output at SS rises
       from 91 to 112 ps between 2.9 and 5.8 fF, while a tapped ingest register lies on the top's tightest path. Other
       spares or a second flop don't give an existing path its slack back.
     - The stage reads the slack of every tapped net's existing paths before and after at SS and FF and fails on a
       negative one. The flag's own gates take the spares nearest to its register first.
     - The before-and-after table in runs/release_1_3_stage.rst (worst tower register +111.0 ps at SS after +122.5
       ps), and release 1.3's sign-off timing.

Release 1.4 plan
----------------

The plan of release 1.4, the top laid out again with release 1.3's flag in its RTL, its clock at the specified
arrival and a new base for metal-only changes, was reviewed in the same way, with the requirements, the whole plan,
the earlier findings and the project as it stood. Two major findings and one minor one were shown. Each has a test or
run.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 31
     - major
     - An assertion on the flag's register in the bench reaches inside the design. The sign-off bench may not, and it
       also runs on the synthesized and final netlists, which are flat (registers named like
       ``u_ingest.since_accept[5]$_SDFFE_PP0P_``), so the bench would not build on the top's netlists. On random
       starts such an assertion also fires unless it is held off until reset.
     - The bench stays at the ports. The interface specification states the edge at which a status read samples the
       register after its header, in an idle readback path and behind another read, and case ``mask`` puts read
       headers at those offsets around a flagged sof, so that a set one edge early or late reads back otherwise.
     - Bench run ``mask`` on the RTL and both netlists, and the two timing mutants of the flag, each applied by hand
       to a copy of the RTL and failing it (tb/README.rst, Masked flag mutants).
   * - 32
     - major
     - A metal-only trial can't show that every spare's pins are reachable. Release 1.3 met a shut-in output
       (``spare_26_nor2x1/Y``, no access point) 37 um out, in the ring beyond the nearest islands, and a trial that
       takes a few gates from the nearest islands, no spare flop, and revision moves under 1 um passes with that case
       still in the new base.
     - An own check on every level's final layout, with every other net held as a metal-only change holds it, finds
       an access point for every pin of every spare gate, spare flop and free revision tie cell and fails on any pin
       without one. The trial takes spares of every kind, a spare flop among them, from the nearest islands and from
       the ring beyond.
     - ``make check-access-all`` (every pin of the three levels reached) and ``make check-access-fault`` (a held wire
       over a spare's output, caught alone), runs/access_check.rst, and the metal-only trial on release 1.4's top,
       runs/trial_1_4.rst.
   * - 33
     - minor
     - The third survivor, a clear that wins over a set at the same edge, was called unreachable, but no proof was
       run, and release 1.4 writes the flag's logic anew, so nothing covers the new RTL.
     - The argument is made again on release 1.4's RTL, and a formal check of the ingest, the packet decoder and the
       control registers, with every other input free, proves it: no status clear of bit 6 meets a flagged written
       word, and bit 6 equals a register in which a clear wins.
     - ``make check-flag-proof`` (k-induction at depth 4 and a bounded run of 40 cycles) and its fault trial, in
       which packet words set the flag and the bounded run fails; the mutant notes of the bench (tb/README.rst,
       Masked flag mutants).
