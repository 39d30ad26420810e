Trial 1.4: a metal-only change on release 1.4's top
===================================================

Release 1.4 lays the top out again with release 1.3's masked flag in the RTL and reads revision 5. This trial makes a
second, small function change on that rebuilt top with the metal layers alone, to try the metal-only stage on a new
base before a real change needs it. It is a record, not a release: main's RTL stays release 1.4's, and the trial's
RTL is a patch (eco/trial_1_4/rtl.patch) that make applies to a copy, and a model patch (eco/trial_1_4/model.patch)
gives the bench the trial's expected words in cases that make generates in the copy.

The stage's generic sessions and scripts are in eco/metal_only/, and the trial's own parts (patch, spare choice and
connections, make targets, design file) in eco/trial_1_4/. Every figure below comes from one checkout with release
1.4's layouts rebuilt, their fingerprints equal to the committed ones (top: 58,275 instances, digest
``5433f6d574a3``). Run 3 (``make trial14-stage``) is the trial's record; the earlier runs are under Runs 1 and 2.

The function change
-------------------

Status bit 7 (odd check) is sticky. It is set by a word that the ingest writes to the tiles whose eight towers' flag
bits 14 have odd parity, and cleared by reset or by a status write of one to bit 7. A status read returns it in bit
7. It follows the masked flag's timing: the ingest registers the word's parity beside ``word_written``, and the bit is
set at the end of cycle n + 2 for a word at the pins in cycle n. Revision 6 comes from the tie pairs.

=========================== ==================================================== ===================================
Register                    Next value (zero in reset)                           Netlist cell
=========================== ==================================================== ===================================
``u_ingest.word_odd``       XOR of ``word_data`` bits 14, 30, ..., 126           spare flop ``spare_13_flop_1``
``u_control_registers``     ``(odd_check & ~status_clear[7]) | odd_write``,      spare flop ``spare_13_flop_0``
``.odd_check``              with ``odd_write = word_written & word_odd``
=========================== ==================================================== ===================================

The parity tree takes each tower pair with another set of kinds, so that every gate kind of the islands is used:

- towers 0 and 1: XOR2
- towers 2 and 3: OR2 and NAND2 into AND2
- towers 4 and 5: NOR2 into both input pairs of an AOI22 (an XOR)
- towers 6 and 7: NOR2 into both input pairs of an AO22 (an XNOR)
- second level: XOR2 for towers 0 to 3, NAND2 into an OAI22 for towers 4 to 7 (an XNOR of an XOR and an XNOR)
- last level: XOR2, and an AND2 with the inverted reset into the parity flop

The registers' outputs are QN, so each tap is inverted; eight inversions leave the parity as it is. The bit's own
logic is a NOR2 for the clear (inverted status write and inverted data bit 7), an OAI22 for the next value, an AND2
with the inverted reset (one INVx1 serves both registers), and a BUFx2 on the parity. The readback takes INVx3 on the bit, AND2 with ``waiting`` inverted,
INVx1 and NOR2 for address 1, a NAND2, a BUFx4 on the 110 um run to the readback register, and an AND2 beside that
register's OAI22, whose data input it takes over. Tie cells were not needed.

Spares taken
------------

Twenty-five gates and two flops from six islands. Distance is straight from the centre of the registers that the
group taps: the eight tower registers (73.5, 58.8 um), the status write's inverter with ``header_item[7]`` and
``word_written``, and the readback address and ``waiting`` registers (96.3, 61.7 um). The second level of the parity
tree is taken on purpose from the ring 30 to 45 um out, to try the access and timing of spares beyond the nearest
islands. The gates of towers 0, 1, 6 and 7 land on the ring by their own place, and so does the parity's reset gate,
which is taken after the bit's own, since the bit's path from the status write is the tighter.

================== ========= ====== ================= ================= =======================
Function           Kind      Island Place (um)        From group (um)   Where
================== ========= ====== ================= ================= =======================
parity register    flop      13     76.4, 60.9        3.6               nearest
pair_01            XOR2x2    12     47.0, 47.4        28.9              ring
both_23_n          NAND2x1   13     75.4, 61.4        3.2               nearest
either_23          OR2x2     13     75.6, 60.9        2.9               nearest
pair_23            AND2x2    13     75.1, 60.9        2.6               nearest
none_45            NOR2x1    13     75.7, 61.4        3.4               nearest
pair_45            AOI22x1   13     76.1, 61.4        3.7               nearest
none_67            NOR2x1    14     103.9, 61.4       30.5              ring
pair_67_n          AO22x1    14     104.7, 61.2       31.3              ring
quad_0             XOR2x2    14     105.5, 61.2       32.1              ring
both_4567_n        NAND2x1   14     104.3, 61.7       30.9              ring
quad_1             OAI22x1   14     105.7, 61.4       32.3              ring
parity             XOR2x2    13     76.2, 61.7        4.0               nearest
running            INVx1     13     75.4, 60.9        2.8               nearest
bit 7 register     flop      13     76.3, 61.2        7.7               nearest
parity_late_n      BUFx2     13     75.2, 61.7        8.7               nearest
clear              NOR2x1    24     75.5, 68.7        10.5              nearest
next               OAI22x1   13     75.7, 61.7        8.3               nearest
odd_check_d        AND2x2    24     75.5, 69.0        10.7              nearest
parity_d           AND2x2    14     104.3, 61.2       30.9              ring
odd_check          INVx3     13     75.4, 60.3        20.9              nearest
ready              AND2x2    25     104.7, 68.7       11.0              nearest
address_1          INVx1     14     103.8, 61.2       7.6               nearest
status_selected    NOR2x1    25     105.1, 69.0       11.5              nearest
read_n             NAND2x1   25     104.4, 68.7       10.7              nearest
read_far_n         BUFx4     25     103.8, 69.3       10.6              nearest
read_bit_7_new_n   AND2x2    1      45.9, 17.4        67.1              beside the readback gate
================== ========= ====== ================= ================= =======================

The same table, with the instance names, is eco/trial_1_4/spares_used.tsv, which ``make trial14-spare-tables``
compares with the one the stage writes.

Changed nets
------------

The stage changes 53 nets and no cell: 16 tapped nets (eight tower QNs, ``word_written``, ``core_rst_n``,
``header_item[7]``, the inverted status write ``_07241_``, both readback address bits, ``waiting`` and the readback
gate's data input ``_07071_``), 25 new gate outputs, the two flops' chain links that gained loads, four revision tie
nets (bit 0 from the high tie to the low, bit 1 from the low to the high) and six island tie nets that lost inputs.
They use V1 to V6 and M2 to M7, 1,097.9 um of wire against 373.8 um before on the nets that existed. The stage's
changed_nets.rpt lists each net's pins, layers and lengths.

Clock rule beside held clock wires
----------------------------------

The held route turns every net but the changed ones into special nets, which the router keeps as fixed metal but
spaces only by the deck's rules. The clock nets' non-default rule (twice the width and spacing on every layer) is
then lost beside them. The session now reads, before it holds the nets, every shape of each clock net that has a rule
in the database, on M2 and above with via enclosures, and puts an obstruction around it, wider on each side by the
rule's spacing less the layer's own (18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7). The router keeps the
deck's spacing from the obstruction, so the rule's spacing from the wire. The obstructions are dropped before the
DEF is written.

The router counts each obstruction against the held wires it covers or comes near (the clock wire inside it first).
The session reads the router's report and takes those as the mend's own; a violation that names a changed net, or
held nets alone, fails the stage, and so does a report that lists fewer violations than the router counts.

After the final views are written, a session counts every shape of a changed net that comes closer to a clock wire
than the rule's spacing on its layer, edge to edge and across corners. The stage fails unless the count is zero.

=============================================== ========= ======================== ===========================
Held route (release 1.4's top, same patch)      Obstr.    Router violations        Shapes inside the rule
=============================================== ========= ======================== ===========================
without the obstructions (copy of the session)  0         0                        49 (16 nets, M4 to M6)
with them (run 3)                               3,230     0, besides 5,764 mend's  0 of 3,057
=============================================== ========= ======================== ===========================

::

   held nets: 13413, with 223058 shapes; changed nets: 53
   clock rule: 3230 obstructions around the shapes of 55 clock nets with a non-default rule
   detailed route violations: 0, besides 5764 of held wires against the clock rule's obstructions
   splice_def: 53 nets spliced, 0 vias added; other nets, SPECIALNETS and COMPONENTS as in .../supercluster_builder.def
   clock spacing: 55 clock nets with 3230 shapes on the routing layers
   clock spacing: 53 checked nets with 3057 shapes
   clock spacing: count 0

Fault trial (``make trial14-spacing-fault``): a copy of the final DEF in which net ``_00258_`` gains a 0.43 um M4
wire at the deck's 24 nm beside clock net ``clknet_leaf_2_clk`` (rule 48 nm). The count finds it::

   spacing_fault: net _00258_ gains NEW M4 ( 163234 6972 ) ( 163666 6972 ), 0.024 um beside clock net clknet_leaf_2_clk
   clock spacing: count 1

Two facts limit what the count covers. Of release 1.4's 127 clock nets, 72 leaf nets carry no rule in the database;
they are held at the deck's spacing, as the base route laid them. And the base route itself leaves 111 shapes of
existing nets inside the rule's spacing of a clock wire (106 on M2, 4 on M3, 1 on M4, most at the deck's spacing near
cell pins), so the rule is not one that the base layout keeps everywhere. The count judges new wires only.

Held route and access
---------------------

The router laid the 53 nets in 6 s at four threads, with no pin left without access. The whole stage takes about two
and a half minutes with synthesis of the patched RTL and the GDS merge. The pin access check on the trial's final
layout (``make trial14-access``) reads every spare pin with every other net held: those of the 27 spares taken with
their new nets, those of the spares left with their tie nets, and the free revision ties. It finds all 2,658 pins
with access. The router report that the tree's routed-layout check reads holds the base route's violations and the
held route's faults, without the mend's own.

Timing before and after
-----------------------

The top's worst slack, with the start's extracted wires before and the trial's after (ps):

====== ============== ============== ============== ==============
Corner Setup before   Setup after    Hold before    Hold after
====== ============== ============== ============== ==============
SS     +58.4          +45.5          +29.4          +29.3
FF     +140.4         +140.6         +12.5          +12.4
====== ============== ============== ============== ==============

The top's worst setup path after the change is the parity register's input at SS (45.5 ps). Through the loads that
each tapped net had at the start (ps):

============================= ========== ========== ========== ==========
Tapped net                    Setup SS   Setup SS   Hold FF    Hold FF
                              before     after      before     after
============================= ========== ========== ========== ==========
tower bit 14, worst of 8      143.1      120.6      29.5       35.1
``word_written`` (QN)         418.5      380.9      34.9       49.6
``core_rst_n`` (QN)           70.4       45.5       28.3       36.7
``header_item[7]`` (QN)       487.7      446.1      23.5       37.5
status write, inverted        177.4      158.0      100.4      108.1
``item_address[0]`` (QN)      131.1      71.6       25.3       35.1
``item_address[1]`` (QN)      143.2      121.5      38.9       48.0
``waiting`` (QN)              122.3      107.9      18.0       22.4
readback bit 7 data input     207.5      140.2      51.0       74.0
============================= ========== ========== ========== ==========

The readback group's loss (up to 67 ps) is the 110 um run from the south strip to the readback register of bit 7, and
the reset's (25 ps) the new load of ``core_rst_n`` in island 13. The trial's registers meet setup at SS by 45.5 ps or
more and hold at FF by 24.1 ps or more. The full table is the stage's slack.txt.

Equivalence
-----------

====================================== ========================= ===========================================
Proof (both from rst_n low, 4 cycles)  Verdict                   Make target
====================================== ========================= ===========================================
final netlist against the patched RTL  equivalent (22 s)         ``trial14-equiv``
final netlist against main's RTL       not equivalent (42 s),    ``trial14-equiv-main``, which passes only
                                       at ``sc_data[8]``         on this verdict
====================================== ========================= ===========================================

Runs 1 and 2
------------

Run 1 was made on release 1.4's first build of the top (56,257 instances, digest ``1ed8273eff9d``), with a parity
register that had no reset and no model patch. It changed 52 nets with no router violation and a count of zero, and
the top's worst setup at SS stayed at +40.1 ps. Its sign-off run failed the bench and every check that runs the
bench's cases (gatesim, coverage, mutants, power, ir and the bench goals), all on main's expected words: identity
revision 5 and status bit 7 clear. We added the model patch. With its cases the bench on the patched RTL failed
case reset_random alone::

   BENCH FAIL reset_random cycle 1629: readback word 0000000100000080, expected 0000000100000000 (line 13)

A reset of one cycle cleared the bit, but the parity register kept the word before the reset, and ``word_written``
with it set the bit again at the next edge. The parity register is now cleared in reset, as the model has it, and the
bench passes every case on the patched RTL.

Run 2, on the top rebuilt since (the digest above), took the bit's reset gate after the parity's. The island 13 and
24 AND2s were taken, and the one of island 14, 28 um away, left the bit's input path from the status write at +18.7
ps at SS, the top's worst. Run 3 takes the bit's gate first, and the parity's, whose path had more to spare, goes to
island 14.

Sign-off
--------

The configuration's whole run (``make trial14-signoff``, 62 minutes at four jobs) on run 3's layout::

   SIGNOFF FAIL supercluster_builder_trial_1_4 (not signed off): 29 passed; failed: drc, levels, record;
   not applicable: antenna, faults

============================== =================================================================================
Check                          Result
============================== =================================================================================
frozen                         PASS: base layers, clock tree, ports, pins, pin order, outline, V7, M8, V8 and M9
                               with 0 changes against release 1.4's final DEF
goals                          PASS: cells added, moved, removed and resized 0; nets rerouted 53 (at most 56);
                               event interval 324 and latency 407 cycles
bench, gatesim, coverage,      PASS, on the patched RTL and netlists with the patched model's cases
mutants, power, ir
equiv, rtl, lvs, slack,        PASS; setup +56.4 ps at SS, hold +11.9 ps at FF (sign-off extracts and times the
                               layout itself, where the stage read +45.5 and +12.4 ps)
corners, electrical and the
other 15
drc                            FAIL on rule M4.W.3 alone, 876 markers, as release 1.4's top; every one lies
                               over an SRAM stand-in (``make trial14-drc-markers``, PASS)
levels                         FAIL: no run of the partitions themselves in this checkout judged their GDS
record                         FAIL: runs/signoff.csv has no row for the configuration
============================== =================================================================================

The own checks in the trial's tree (``make trial14-checks``) pass: the spare check with the 27 spares taken left out
and revision 6 read from the ties, the routed-layout check at SS and FF with no router violation, the scan shift
through the top's eight chains (183 to 184 flops each), the access of all 2,658 spare and free tie pins, and the
fingerprint (58,275 instances, as release 1.4's, and ``stage_threads 4``). The stage run again after the sign-off
gave a final DEF and netlist byte for byte those of run 3.

Run 4: the whole trial in release 1.4's signed-off tree
--------------------------------------------------------

``make trial14-all THREADS=6 SIGNOFF_RECORD=--record`` ran in the tree of make signoff run 8 (runs/signoff_release.rst),
at commit ``acb7c6d``, after the partitions' own runs had judged their GDS there. It ended with exit code 0::

   fingerprint: supercluster_builder equals doc/fingerprint_supercluster_builder.txt (58275 instances, ...)
   trial 1.4 changed nets: 53
   detailed route violations: 0, besides 5764 of held wires against the clock rule's obstructions
   clock spacing: count 0
   SIGNOFF OPEN supercluster_builder_trial_1_4 (not signed off): 30 passed; open: drc; not applicable: antenna, faults, record
   trial 1.4 equivalence: the final netlist differs from main's RTL, as it must
   trial 1.4 spacing fault: the count finds 1 shape(s) inside the clock rule's spacing on the copy, as it must
   trial 1.4 spare tables: 27 spares taken, as eco/trial_1_4/spares_used.tsv lists
   check_drc_markers: 876 M4.W.3 markers, 17 SRAM footprints

Frozen (10 items) and the goals (8 items, 53 nets rerouted of at most 56) pass, levels passes there, and the record
wrote the configuration's figures to runs/signoff.csv: setup +56.4 ps at SS, hold +11.9 ps, 242.4 mW. The run is open
only on the M4.W.3 row, which signoff/pending lists for this configuration as a ``tool:`` row. Equivalence with the
patched RTL passed, the spare check (revision 6), routed checks, scan shift, access (2,658 pins) and fingerprint
(``stage_threads 4``) in the tree passed. The sign-off's mutant check reports survivor 10 (``control_data[14]`` stuck
at 0 in the readback), which main's top has too.

Weaknesses
----------

- The inverted status write is a synthesis net (``_07241_``, from the AND5 ``_07240_``), found by name and checked by
  its driver's master and input. The fingerprint gate pins it with the netlist.
- The router's report of the mend's own violations must list every one of them; the session fails when it lists fewer
  than the router counts, and a report cut at its limit would fail the stage. The sorting of that report into the
  mend's own and faults has not been tried on a layout with a fault.
- The model patch covers the bit and the revision only; the mask case's own targets read status bits 6 to 0, so no
  case target asks for bit 7's timing or its clear.
- The FF libraries' XOR2 and XNOR2 cells hold an arc that the SS libraries lack, and the timer passes it by.

Not run
-------

- The mask list (layer-by-layer GDS comparison) and a second stage run at another thread count.
- The project's reset-X, exchange latency, flat timing and budget checks in the trial's tree, and the model's own
  test on the patched model.
- In runs 1 to 3, the partitions' own sign-off runs and a ``--record`` run, so levels and record failed there; run 4
  has both.
