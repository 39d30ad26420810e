Integration notes
=================

These notes are for the chip's top-level owner. The block is the dynamic supercluster builder: it takes one barrel
event every 324 cycles of ``clk`` (1.443 GHz) on a 128-bit tower stream at its south edge and returns up to 12
calibrated superclusters on a 64-bit stream at the same edge. It is one hard macro, supercluster_builder, that holds
four hardened tiles (cluster_tile) and a hardened merger (cluster_merger). It is handed over as the views that
``make handoff`` writes (below), the pin order in doc/pin_order_supercluster_builder.tsv and the budget tables below.

This is release 1.4 (commit ``ed71e88``, doc/release_1.4.rst): release 1.2's partitions, held to their fingerprints,
and the top laid out again with its clock at the specified arrival. Its function is release 1.3's, with the masked
flag (status bit 6) in the RTL and revision 5. Figures are from ``make signoff`` run 8 of runs/signoff_release.rst, a
clean checkout of release 1.4, and from the own checks that it ran, unless a section names another run.

Outline and partitions
----------------------

===================== ======================= ============= =================== ====================================
Level                 Die (um)                Area (um2)    Utilization         Placement in the top
===================== ======================= ============= =================== ====================================
supercluster_builder  327.78 x 396.90         130,095.9     own logic in the    rectangular outline, R0
                                                            channels
cluster_tile          155.79 x 156.06         24,312.6      62% at floorplan    u_tile_0 R0, u_tile_1 MY,
                                                                                u_tile_2 MX, u_tile_3 R180
cluster_merger        268.812 x 50.76         13,644.9      56.1% at floorplan  R0, east end of the bottom row
===================== ======================= ============= =================== ====================================

The die areas are those of RTL freeze, which the limits hold as goals (at most 130,100, 24,320 and 13,650 um2). The
floorplan keeps each partition's frozen die and fails if its netlist would need more than one point of utilization
above the start. The tiles form a 2 x 2 block above a bottom row that holds the merger and, west of it, the top's own
logic. The channels between partitions are at most 12 um wide.

Every tile pin that the top wires (feed, configuration, reset, clusters, scan) is on the tile's north edge, and the
eta exchange is on its east edge. In every orientation those edges face the centre of the 2 x 2 block, so all four
feeds, the cluster buses and the exchange links meet there. The clock pin is at the tile's north-east corner, at the
centre of the block. The merger's cluster pins are on its north edge under the central channel, and its clock pin on
its south edge, towards the root.

Pin order
---------

Every top pin is on the south edge, on M5, where the link layer abuts. From west to east:

- the scan ports of the chains that end nearer the west (those of u_tile_2, u_tile_0 and the top's own chains, in
  pairs of ``scan_in`` and ``scan_out``), then ``scan_en``,
- ``tower_data[0]`` to ``tower_data[127]``, ``tower_valid``, ``tower_sof``,
- ``sc_data[0]`` to ``sc_data[63]``, ``sc_valid``, ``sc_last``, ``sc_readback``,
- ``sb_ready``, the ``sb_`` flags and ``rst_n``,
- ``clk``, at 163.88 um, the middle of the edge,
- the scan ports of the chains that end nearer the east (those of u_merger, u_tile_1 and u_tile_3).

doc/pin_order_supercluster_builder.tsv gives every pin with its direction, layer, side, position and lane index (742
signal pins, lanes 0 to 741 from west to east). flow/pin_order.py writes it from the top's final DEF. The top's
sign-off run holds the committed table to the one built from the final DEF (``[[rebuilt]]``), so a moved pin fails
sign-off. ``make handoff`` writes the same table for each partition.

Clocking
--------

The root is the ``clk`` pin in the middle of the south edge. The top's tree runs north in the central channel. It taps
the top's own registers and the merger near the root, and reaches the four tile clock pins at the centre of the
block on mirror-symmetric branches. Each partition's clock pin drives its own tree, and the tile's SRAM clock pins hang
on its register tree. The clock-path slew is limited to 80 ps at every corner (specification, Clock-path slew), and the
trees are built aiming at 37.5 ps on their leaves. The worst pins of release 1.4 read 60.9 ps (tile), 50.9 ps
(merger) and 59.1 ps (top, at a leaf buffer) at SS, and 51.5 ps at the top at FF (``make check-clock-slew-all``).

The top's clock port drives one BUFx4 ahead of the root buffer, which holds the top's own registers back to the 450 ps
target, and each tile's clock pin has three balancing buffers ahead of it. The top routes its clock trunks on M6 and
M7. The budgets and the flat run's figures are in the clock latency table below: every mean, the top's own registers
with their spare flops included, lies within 25 ps of 450 ps at SS and of 300 ps at FF, and ``make check-flat-timing``
fails outside those ranges. Insertion is at most 650 ps to every flop and SRAM clock pin, and the skew limits are 60 ps
in a partition and 120 ps across the hierarchy at the partition port registers.

Budgets
-------

Top-level port budgets (func, against the mean clock arrival at the registers, 0.693 ns, 21 ps setup and 8 ps hold
uncertainty):

============================ ============ ============ ======================= =========
Ports                        input (ns)   output (ns)  driver                  load (fF)
============================ ============ ============ ======================= =========
``tower_*``                  0.0 to 0.245              BUFx4_ASAP7_75t_R       5
``sc_*``                                  0.0 to 0.245 BUFx4_ASAP7_75t_R       5
``sb_*``, ``rst_n``          0.0 to 0.35  0.0 to 0.35  BUFx4_ASAP7_75t_R       10
other ports (func)           0.0 to 0.35  0.0 to 0.35  BUFx4_ASAP7_75t_R       10
every port (shift, 10 ns)    0.0 to 3.0   0.0 to 3.0   BUFx4_ASAP7_75t_R       10
============================ ============ ============ ======================= =========

The partitions' budgets and the top's share on every path class between them are derived in the specification
(Partition budgets). One set holds for all four tiles and for the merger. The tables below are made by
``make budget-tables`` from constraints/clock_budgets.tsv, the partitions' SDCs, constraints/partition_budgets.tsv and
the figures of ``make check-budgets`` and ``make check-flat-timing``, and the hand-off carries them as budgets.json.
The measured figures are those of the flat run on release 1.4's rebuilt layout in runs/own_check_coverage.rst, whose
sinks are every clock pin of every flop and SRAM, the tower-store SRAMs' write clocks included.

Clock latency
~~~~~~~~~~~~~

Each cell gives the mean clock arrival from the root, then the spread of the level's sinks. A stated mean may lie
anywhere in its range, the target plus or minus the distance allowed, and a measured mean is followed by its distance
from the target. The stated spread is the largest distance of a sink from the level's mean. The measured one is the
flat run's skew, the latest sink less the earliest, which is at least that distance and at most twice it.

==================== ============= =============== ==================== =============== ===================
Level                Instance      SS stated (ps)  SS measured (ps)     FF stated (ps)  FF measured (ps)
==================== ============= =============== ==================== =============== ===================
cluster_tile         u_tile_0      425 to 475 / 25 462.1 (+12.1) / 25.0 275 to 325 / 25 304.6 (+4.6) / 18.1
cluster_tile         u_tile_1      425 to 475 / 25 462.1 (+12.1) / 25.0 275 to 325 / 25 304.5 (+4.5) / 18.1
cluster_tile         u_tile_2      425 to 475 / 25 462.0 (+12.0) / 25.0 275 to 325 / 25 304.5 (+4.5) / 18.1
cluster_tile         u_tile_3      425 to 475 / 25 462.0 (+12.0) / 25.0 275 to 325 / 25 304.5 (+4.5) / 18.1
cluster_merger       u_merger      425 to 475 / 25 463.5 (+13.5) / 18.9 275 to 325 / 25 304.5 (+4.5) / 15.0
supercluster_builder own registers 425 to 475 / 25 464.2 (+14.2) / 33.7 275 to 325 / 25 302.0 (+2.0) / 25.8
==================== ============= =============== ==================== =============== ===================

The partitions' own insertion from their clock pins is stated as at most 250 ps at SS and at most 170 ps at FF. At SS
it is measured as the mean arrival at a partition's sinks from its clock pin, in the session that writes its routed SS
timing view: cluster_tile 223.1 ps, cluster_merger 148.2 ps. It is not measured at FF. The measured figures are those
of ``func``. Those of ``shift`` are the same.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each figure is the input delay of an input or the output delay of an output, from the partition's own mean clock
arrival, as the partitions' SDC files set it. The clock pin has none.

============== ====================================== === ============= ============= ============== ==============
Level          Ports                                  Dir func max (ps) func min (ps) shift max (ps) shift min (ps)
============== ====================================== === ============= ============= ============== ==============
cluster_tile   ``tile_index*``, ``feed_*``, ``cfg_*`` in  400           30            6000           0
cluster_tile   ``xchg_*_in*``                         in  400           25            6000           0
cluster_tile   ``xchg_*_out*``                        out 400           -30           6000           -30
cluster_tile   ``cluster_*``                          out 450           -30           6000           -30
cluster_tile   ``rst_n``                              in  400           30            6000           0
cluster_tile   ``scan_en``, ``scan_in*``              in  400           0             6000           0
cluster_tile   ``scan_out*``                          out 520           0             6000           0
cluster_merger ``cluster_*``                          in  440           50            6000           0
cluster_merger ``cfg_*``                              in  400           25            6000           0
cluster_merger ``rb_*``                               out 400           -30           6000           -30
cluster_merger ``out_*``                              out 400           -30           6000           -30
cluster_merger ``rst_n``                              in  400           25            6000           0
cluster_merger ``scan_en``, ``scan_in*``              in  400           0             6000           0
cluster_merger ``scan_out*``                          out 520           0             6000           0
============== ====================================== === ============= ============= ============== ==============

Shares of the top
~~~~~~~~~~~~~~~~~

The top's share on every path class between partitions, in ps. The instances of a class are folded into its extremes,
so each measured share is the largest or smallest over them and each slack the worst over them at SS and FF. A bound
of none is no bound, and a dash is a figure that the check does not measure.

============== ===== ========= ========= ========= ========= ========= =========== ==========
Class          Mode  Max bound Max at SS Min bound Min at SS Min at FF Setup slack Hold slack
============== ===== ========= ========= ========= ========= ========= =========== ==========
eta            func  128       49.2      -5        0.2       0.2       222.9       76.9
phi            func  128       45.3      -5        0.2       0.3       204.8       81.3
diag           func  128       53.1      -5        1.8       1.7       209.7       95.3
tile_to_merger func  218       209.7     20        61.6      38.8      144.2       133.3
top_to_tile    func  400       304.6     30        99.9      45.9      128.4       63.0
top_to_merger  func  400       192.7     25        77.9      34.9      263.6       53.0
merger_to_top  func  360       83.0      -10       -0.6      2.0       324.2       40.7
scan_in        func  none      -         0         48.7      21.9      -           22.3
scan_out       func  170       116.1     0         23.9      16.3      67.7        29.4
eta            shift 2000      49.2      -30       0.2       0.2       9529.9      76.9
phi            shift 2000      45.3      -30       0.2       0.3       9511.8      81.3
diag           shift 2000      53.1      -30       1.8       1.7       9516.7      95.3
tile_to_merger shift 2000      209.7     -30       61.6      38.8      9451.2      133.3
top_to_tile    shift 6000      304.6     0         99.9      45.9      9435.4      63.0
top_to_merger  shift 6000      192.7     0         77.9      34.9      9570.6      53.0
merger_to_top  shift 5900      83.0      -10       -0.6      2.0       9631.2      40.7
scan_in        shift 6000      3843.7    0         48.7      21.9      5364.4      22.3
scan_out       shift 3000      116.1     0         23.9      16.3      6724.7      29.4
============== ===== ========= ========= ========= ========= ========= =========== ==========

In ``shift`` the scan enable is timed from its 3.0 ns input delay. The test controller must leave at least one 10 ns
period between a change of ``scan_en`` and the next capture edge.

Power
-----

The supplies are VDD and VSS. Each partition has its grid on M1 to M6 with supply pins on M6. The top joins those
pins through M7 straps on a 5.4 um pitch to a mesh of 2 um M8 straps (6 um pitch) and 2 um M9 straps (seven pairs to
each 50 um) over the whole die.

The block assumes the chip's bump pads over it: 16 um pads on a 50 um pitch for each rail, with the columns of the two
rails interleaved half a pitch apart (VDD columns at x = 13.86 + 50 k um and VSS columns at x = 38.86 + 50 k um on the
die, both in rows at y = 23.45 + 50 k um). Three M9 straps of its rail run under each pad. Sign-off feeds the top's
grid at three points on each of those straps under each pad, listed in signoff/supercluster_builder.bumps.toml, which
``make bump-sources`` writes from the top's routed DEF.

The 3% static IR-drop limit is shared as 2.0% at the top and 1.0% in each partition, at 3 mW for each tower-store SRAM
and 2 mW for the calibration SRAM. The stand-in SRAMs' Liberty gives 10.9 and 6.0 mW, which the partitions' own runs
count in full. The top counts each partition at its power budget, 55 mW for a tile and 17 mW for the merger with their
SRAMs at the assumed figures (signoff/supercluster_builder.toml). A tile meets its budget while its own run reads at
most 86.6 mW, and the merger while its run reads at most 21.0 mW. The drops and powers of run 8 are:

=============== ========= =========== ================================================
Level           Drop      Power       Notes
=============== ========= =========== ================================================
cluster_tile    0.75%     84.4 mW     SRAMs at Liberty; drop limit 1.0%, budget 86.6 mW
cluster_merger  0.71%     19.9 mW     SRAMs at Liberty; drop limit 1.0%, budget 21.0 mW
top             1.22%     242.4 mW    partitions at their budgets; drop limit 2.0%
=============== ========= =========== ================================================

Power is that of the workload case at TT, with every spare flop on its level's clock tree. The tile's 84.4 mW leaves
2.2 mW of its budget.

Sign-off draws a partition's current at the middle of each of its pin shapes, not where its own straps meet them, so
the top's figure is pessimistic near the partitions' centre lines.

Registers by release
--------------------

=========================== ================================================================================
Register                    Change
=========================== ================================================================================
thresholds (address 0)      from release 1.1, bit 31 is ``mask_enable``, read and write, reset 0: with it set,
                            every tower whose flag bit 15 is set reaches its tile with ET zero
status (address 1)          from release 1.3, bit 6 is ``masked``, sticky, cleared by a write of one: a tower
                            reached its tile with ET zeroed by the mask (interface specification)
identity (address 2)        revision in bits 15:8: 1 in release 1.0, 2 in release 1.1, 3 in release 1.2, 4 in
                            release 1.3, 5 in release 1.4, so release 1.4 reads 0x5CB0_0502 at R = 2
=========================== ================================================================================

Software tells the releases apart by the revision. Release 1.0 ignores a write of bit 31 and reads it back as 0.
Releases 1.1 and 1.2 behave alike at every port and register but the revision. Release 1.3 adds status bit 6, which
the earlier releases read as 0, and has the same ports. Release 1.4 behaves as release 1.3 at every port and in every
readback word but the revision.

Releases and commits
--------------------

======== =================================== ===========================================================================
Release  Built by                            What make builds
======== =================================== ===========================================================================
1.0      commit ``d7de3d7`` and its records  every level from its RTL
1.1      commit ``bde1174``                  release 1.0's levels, then the masked-tower ECO on release 1.0's top
1.2      commit ``c0a0c83``                  every level again, with spares and revision ties (base of metal-only
                                             changes)
1.3      commit ``3e72a65``                  release 1.2's levels, then the metal-only stage on release 1.2's top
                                             (``make release13-stage``)
1.4      main, ``make final-all``            release 1.2's partitions, held to their fingerprints, and the top laid
                                             out again from RTL that holds release 1.3's function
======== =================================== ===========================================================================

``make signoff`` and ``make handoff`` on main cover release 1.4. An earlier release is built and signed off from a
checkout of its commit.

Metal-only changes
------------------

Release 1.4 is the base of later fixes on the metal layers alone, on wafers whose base layers are already made: its
top, and the partitions of release 1.2 that it keeps. Each level has islands of spare cells on a grid over its standard-cell area (specification, Spare cells and revision):

=============== ======= ======= ============== ========================= ===============================
Level           Islands Spares  Share          Farthest logic cell       Spare flops in chains
=============== ======= ======= ============== ========================= ===============================
cluster_tile    56      896     1.02%          14.4 um from an island    112, chains of 397 to 398
cluster_merger  24      384     1.02%          15.9 um                   48, chains of 331 to 332
top             53      848     9.8%           20.8 um                   106, chains of 183 to 184
=============== ======= ======= ============== ========================= ===============================

An island holds INVx1, INVx3, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2, AO22x1, AOI22x1 and OAI22x1
(RVT), a TIEHIx1 and a TIELOx1, and two SDFHx1 scan flops, and its own TIELOx1 holds every spare input and the flops'
data inputs low. A change uses them like this:

- A gate is taken into use by moving its inputs from the island's tie net to the signals and putting its output on
  a net. Its place, and every other cell's, stays. A multiplexer is an AO22 with one of the island's inverters, or an
  AOI22 with an inverter after it.
- A spare flop already has its clock from the tree, where it was balanced as a sink, and its scan input, enable and
  output in its chain. Taking it into use moves only its data input and adds loads to its output, so the chain and
  full scan stay. Repair sized three spare flops to SDFHx2 (the spare tables give each master).
- The revision's tie cells stand in pairs beside the readback gates that the identity register's bits 15:8 drive.
  A new revision moves each changed bit's gate input to the other cell of its pair over a wire of under 1 um.
- The change is a scripted stage on the released routed database, which make rebuilds from the release commit. It
  must depend on ``make check-fingerprint-all``, which holds each rebuilt level to its committed fingerprint
  (doc/fingerprint_LEVEL.txt: every instance's master, place and orientation, fill, decap and taps included, and a
  digest of the routed shapes and vias of each layer from M2 to M9) and to the release's build settings, the router
  at six threads (``LAYOUT_THREADS``) and the tool versions. A start built at another thread count is refused
  (runs/fingerprint_trial.rst).
- The router rewires neighbours and clock nets along with the changed nets, whatever their wire type, so the stage
  routes the changed nets in a scratch session in which every other net is special and held, splices the new wiring
  into the changed DEF, and fails if any other net's wires differ from the start's. Around every shape of a held
  clock net with a non-default rule it adds an obstruction wider by the rule's extra spacing, and it fails if any new
  wire lies within that spacing of a clock wire.
- Every pin of every spare and of the free cell of each revision pair reaches an access point of the router with
  every other net held (``make check-access-all``, runs/access_check.rst).
- Its sign-off configuration runs [frozen] against the release's final DEF with ``base_layers`` and ``clock_tree``
  kept and the layers that the change leaves named, and goals of no cell added, moved, removed or resized.

Release 1.3 was the first such change, on release 1.2's top (runs/release_1_3_stage.rst); its commit builds it. On
release 1.4's top a trial, kept as a record, took 25 spare gates of every kind and two spare flops from six islands,
the nearest and the ring beyond them, for a status bit 7 and revision 6, and changed 53 nets on V1 to M7 with no new
wire within the clock rule's spacing (eco/metal_only/, eco/trial_1_4/, runs/trial_1_4.rst, ``make trial14-all``).
The stage runs at four threads, which the changed top's fingerprint records.

The hand-off of each level holds its spare table (LEVEL_spares.tsv: level, instance, master, place and orientation of
every spare cell and, at the top, of every revision tie cell) and its fingerprint. A metal-only change adds the list
of GDS layers that it changes and the table of the spares that it took into use.

Reset and start-up
------------------

``rst_n`` is synchronous and needs one cycle low. The block accepts words four cycles after ``rst_n`` rises, which
``sb_ready`` shows. Configuration packets sent before the first event are decoded, so the thresholds, the window table
and the calibration table can be loaded between reset and the first sof. The calibration table has no reset value and
must be loaded before its superclusters are used.

Scan
----

Every flop is a scan flop, and every chain stays inside its level:

=============== ======== ============== ================================================================
Level           Chains   Flops a chain  Ports
=============== ======== ============== ================================================================
cluster_tile    56       397 to 398     ``scan_in[55:0]``, ``scan_out[55:0]`` on the north edge
cluster_merger  36       331 to 332     ``scan_in[35:0]``, ``scan_out[35:0]`` at the east end of the south edge
top's own       8        183            among the top's ``scan_in[267:0]`` and ``scan_out[267:0]``
=============== ======== ============== ================================================================

The chains hold the spare flops too. The top wires every partition chain straight to a pair of its own ports, so the
top has 268 chains of at most 398 flops. ASAP7's scan flop has only an inverting output, so a chain may invert.
``make check-scan-shift-all`` shifts through every chain of each final netlist. At the top it traces all 268 chains
from port to port, so that a chain that enters a partition at ``scan_in[k]`` must return from the same partition's
``scan_out[k]`` to the top port of its own index, and shifts them with each partition as a model of one flop a chain.
The partitions' own runs shift their chains through every flop. Equivalence compares the 260 return wires with
``scan_en`` at 0. ``scan_en`` is held at 0 in ``func`` and timed in ``shift`` at 10 ns.

SRAM stand-ins
--------------

The tower store uses four fakeregfile_128x64 in each tile and the calibration table one fakeram7_256x32 in the merger.
They are the kit's stand-ins, with behavioural models of our own (tb/macros/) and the kit's LEF and Liberty. The
Liberty has a typical corner only, so the paths that touch an SRAM carry a 10% derate in place of a corner and are
estimates, and so is the SRAMs' power. At the top the sign-off deck reads inside the stand-ins, which have no layout
(Open items).

Hand-off views
--------------

``make handoff`` writes one folder for each level under build/handoff/ from the final layouts: the GDS (the top's with
both partitions merged), the final netlist, the SDC of each mode as signed off, the pin-order table, a manifest with
each file's sha256 and the commit it was built from, and

- for a partition, its LEF and its Liberty at SS, TT and FF from the routed layout, each written in a session of its
  own corner from the functional SDC without ``set_driving_cell``, and the SPEF of each corner;
- for the top, its SPEF at SS, TT and FF and budgets.json;
- for every level, its spare table and its fingerprint (Metal-only changes).

The kit has one extraction rule set, so the SPEF of every corner carries the same wires. The SDC files source
/opt/signoff/sdc.tcl, the sign-off command's helper, for ``at_mean_arrival``. None of these files is committed.

Open items
----------

- The top's drc is open on rule M4.W.3, a ``tool:`` row in signoff/pending: at the top the deck reads inside the tiles'
  SRAM stand-ins, which have no layout, so the grid's via pads on their 96 nm M4 rails stand alone (every marker over
  an SRAM stand-in). At the tile, where sign-off takes the stand-in as its LEF pins, drc passes. ``make
  check-top-drc-markers`` stands in. The top's sign-off verdict is therefore SIGNOFF OPEN, and the top is not signed
  off.
- The SRAMs are stand-ins with a typical view only (above).
