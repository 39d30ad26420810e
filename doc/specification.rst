Supercluster builder specification
==================================

The supercluster builder takes one full barrel event of 32 x 72 calorimeter towers every 324 cycles of a 1.443 GHz clock and
returns up to 12 calibrated, ET-sorted superclusters for it. Four identical hardened tiles (``cluster_tile``) each find and grow
clusters in one 16 x 36 quadrant, a hardened merger (``cluster_merger``) combines the 64 clusters into superclusters, and the
top (``supercluster_builder``) ingests the tower stream, decodes configuration packets, owns the clock and reset, and drives
the output stream. The design is in ASAP7 at SS, 0.63 V, 100 C.

Ports and registers at every level are listed in the interface specification (doc/interface.rst). Integration notes,
including the abstracts, pin order and budget tables, are in doc/integration.rst.

Parameters
----------

The sweep rows per cycle R is ``SWEEP_ROWS`` in ``supercluster_pkg``. It must divide 36, so it is one of 2, 3, 4, 6 and 9.
The hardened blocks take no parameter override, so R is a package constant for the whole design. R was chosen after the
first synthesis of every level to come nearest the planned total of 320,000 cells (see runs/ for the counts).

============================== ===================================================
Quantity                       Value
============================== ===================================================
Clock                          ``clk``, 0.693 ns (36 x 40.079 MHz)
Event                          288 words of 128 bits, 8 towers a word
Event period                   324 cycles, sof to sof
Tile quadrant                  16 columns (eta) x 36 rows (phi)
Seeds kept per tile            16
Label                          16 bits
Sweep                          36/R + 4 cycles, at most 8 sweeps an event
Cluster ET sum                 22 bits
Superclusters per event        at most 12
============================== ===================================================

Event layout and coordinates
----------------------------

Word w (0 to 287) of an event holds phi = w / 4 (integer division) and eta = 8 (w mod 4) to 8 (w mod 4) + 7. Tower i of a word
is in bits 16i+15 to 16i, with ET in bits 9 to 0 and six flag bits in 15 to 10. The flags are stored and ignored by the
algorithm. The word that comes with ``tower_sof`` is word 0.

Tile t = 2 ph + eh, where eh = 1 for eta 16 to 31 and ph = 1 for phi 36 to 71. Every tile works in local coordinates:

- local column (eta) c = eh ? 31 - eta : eta,
- local row (phi) r = ph ? 71 - phi : phi.

Local column 15 faces the eta neighbour and local row 35 faces the phi neighbour. Local column 0 is the end of the barrel and
has no neighbour. Local row 0 faces the phi neighbour across the phi wrap (phi 0 of tile 0 lies next to phi 71 of tile 2).
The top reorders towers into local order, so all four tiles are identical and differ only in ``tile_index``.

Every tile has exactly three neighbours. The eta neighbour is t xor 1, the phi neighbour t xor 2 and the diagonal neighbour
t xor 3. Each tile sees the others' towers as a halo around its own 16 x 36 array:

================================ ======================================================
Halo position (local)            Source
================================ ======================================================
column 16, rows 0 to 35          eta neighbour, column 15 of the same row
row 36, columns 0 to 15          phi neighbour, row 35 of the same column
row -1, columns 0 to 15          phi neighbour, row 0 of the same column
column 16, row 36                diagonal neighbour, column 15 row 35
column 16, row -1                diagonal neighbour, column 15 row 0
column -1, every row             none, zero
================================ ======================================================

Processing
----------

An event passes through four steps.

1. Seed finding. A tower is a seed if its ET is at least the seed threshold, its ET is not zero, and it is the local
   maximum of its 3 x 3 window (halo included). Ties are broken by global position p = 32 phi + eta, taken without the
   phi wrap (phi 71 lies above phi 0). A tower is the maximum when, for each of its eight neighbours, its ET is larger, or
   equal with its own p larger. Each pair of neighbours agrees on their order, so a plateau gives exactly one seed, also
   across a tile edge.
2. Growth. Each tile keeps at most 16 seeds, the first 16 in scan order (local row 0 to 35, and in a row local column 0
   to 15). Seed i of tile t gets the label {seed ET[9:0], t[1:0], i[3:0]}. Label zero means no cluster. Every other tower
   starts at label zero. Each sweep then replaces the label of every tower whose ET is at or above the neighbour threshold by
   the largest label in its 3 x 3 window, taken from the labels before that sweep (a Jacobi update). Towers below the
   neighbour threshold keep their label. The larger label wins, so the higher-ET seed wins where regions meet and ties
   resolve the same way in every tile.
3. Accumulation. Each tower with a non-zero label adds its ET to that label's cluster. The cluster's position is its seed
   tower (global eta and phi). A cluster whose sum is zero is not sent.
4. Merging. Of the clusters not yet absorbed, the one with the highest ET seeds a supercluster (larger tile and index win
   a tie). A phi-eta window is looked up from its ET and eta, and every unabsorbed cluster inside the window is absorbed
   into it. This repeats until every cluster is absorbed or 12 superclusters exist. Each supercluster is calibrated as
   soon as its round ends, and the superclusters are sorted by calibrated ET.

Sweeps and exchange
~~~~~~~~~~~~~~~~~~~

Before the first sweep, one exchange round carries the seed labels (the halo is cleared first and the round counts as a
change), so that sweep 1 sees the neighbours' seeds. After every sweep each tile sends its boundary labels to its three
neighbours together with a change flag, which is set when any of its own labels changed in that sweep. Each tile ORs its
own flag with the three it receives. All four tiles are neighbours of each other, so they all take the same decision:
they stop after sweep k when no tile changed in sweep k, or after sweep 8. When sweep 8 still changed a label, the event
is flagged as not converged (sweep limit). Labels reach the neighbour's input registers at most 4 cycles after the sweep
that made them ends, and a sweep takes exactly 36/R + 4 cycles, of which 36/R update the array.

The reference model in model/ and the RTL agree on every label: the stop rule compares exact label arrays, so the number
of sweeps, and the labels after the last one, are the model's.

Accumulator, partial slots and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has 16 own slots, one per own seed index, and 48 partial slots, one for each seed of each of its three
neighbours. A tower whose label belongs to the tile adds its ET to own slot i, where i is the label's seed index. A tower
whose label belongs to another tile T adds its ET to partial slot {T xor t, i}. Every label of the barrel therefore has a
slot in every tile, and no tower's ET can be dropped. An earlier plan of 16 partial slots keyed by seed index alone failed:
the reference model showed that two neighbours' clusters with the same index met in one tile in 2 of 12 events of a realistic
workload, so a partial overflow would have been routine.

After the pass each partial slot with a non-zero sum is sent to its owning tile over the exchange link to that tile, one
record a cycle on each link, and the owner adds it to its own slot i. Every tile then sends at most 16 complete clusters.
Sums are 22 bits wide, which holds the whole barrel at full scale (2304 x 1023), so no sum can overflow.

More than 16 seeds in a tile set the seed overflow flag for the event. The extra seeds are counted as not kept, their
towers start at label zero, and growth runs on the kept seeds.

Merger rounds, window table and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger holds the 64 cluster records by id = 16 tile + index. A round takes the unabsorbed cluster of highest ET (on a
tie the larger id) as seed s and absorbs every unabsorbed cluster c that satisfies both

- abs(eta_c - eta_s) <= weta, and
- min(abs(phi_c - phi_s), 72 - abs(phi_c - phi_s)) <= wphi.

The seed absorbs itself. The supercluster's raw ET is the sum of the absorbed clusters' ET, its position is the seed's and
its size is the number of clusters absorbed. Rounds stop when no unabsorbed cluster is left. When 12 superclusters exist
and clusters remain, the event is flagged with supercluster overflow and the rest are dropped.

The window half-widths come from the window table, 64 entries of 8 bits at address {ET bin[2:0], eta bin[2:0]} of the
seed cluster:

- eta distance d = eta < 16 ? 15 - eta : eta - 16 (0 is the middle of the barrel),
- eta bin = d / 2,
- ET bin = min(7, max(0, msb(ET) - 3)), where msb(ET) is the position of the highest set bit, so ET below 16 is bin 0
  and 1024 or more is bin 7,
- weta = entry[3:0], wphi = entry[7:4].

Calibration reads one 32-bit word per supercluster from the 256-word table at address {d[3:0], cal ET bin[3:0]}, where
cal ET bin = min(15, max(0, msb(ET) - 2)) of the raw ET. The word holds an unsigned gain in bits 31 to 16 and a signed
(two's complement) offset in bits 15 to 0. The calibrated ET is ((raw ET x gain) >> 12) + offset, clamped to 0 and to
2^22 - 1. The superclusters are sent in order of calibrated ET, highest first; a tie keeps the round order. The table has
no reset value, so it must be loaded before the first event whose superclusters are used.

Configuration
-------------

Configuration packets share the tower stream between events. A packet is a header word followed by its payload words,
one 32-bit item a word in bits 31 to 0 (bits 127 to 32 are ignored). A header is recognised only when all of these hold:

- bits 127 to 96 equal the signature ``A5C3_3C5A`` (hex),
- bits 87 to 80 and 47 to 1 are zero,
- the XOR of all 128 bits is zero (bit 0 is the parity bit).

The header then gives opcode (bits 95 to 92), target (91 to 88), address (79 to 64) and count (63 to 48). A write carries
count payload words, written at address, address + 1 and on. A read has no payload and queues count readback words. A
header that is recognised but whose opcode is neither write (1) nor read (2), whose target is not 0, 1 or 2, whose count is
0 or more than 32, or whose address range leaves the target's table, sets the packet error flag. The readback queue
holds 4 read packets, the one being served included, and a read packet that finds it full is dropped with the packet
error flag. The packet in service leaves the queue when its last item is formed, so a read header at the pins in cycle
x finds room only if that item was formed by cycle x + 1.

A 32-word packet of one item a word keeps the rate of table requests at one a cycle, so the merger's table request FIFO
(32 entries, at least the longest packet) never overflows; the calibration reads of an event take the SRAM port for at
most 12 cycles in 324.

Which event sees a write
~~~~~~~~~~~~~~~~~~~~~~~~

A write to the thresholds or the window table is seen by every event whose sof follows the packet, and by no event
before it. To keep that while earlier events are still in the pipeline:

- the top holds the latest thresholds and sends them with each complete event, and each tile takes its own copy when it
  starts the event, which it keeps until the event is done (the next start comes at least 324 cycles later, after the
  tile has finished);
- the merger writes window entries into a pending table at once, and copies the whole pending table into one of four
  event copies when an accepted event is complete (copy event number mod 4). The merger's rounds read the copy of their
  event. An event's rounds end within 430 cycles of its last word at R = 2, and the next event that uses the same copy
  (event number + 4) has its sof at least 973 cycles after this event's sof, so four copies are never overwritten while
  in use.

An event is complete when its word 287 arrives, and no packet can arrive between an event's sof and its word 287, so taking
the copy at completion is the same as taking it at the sof.

The calibration table is an SRAM and has one copy. A calibration write is performed within 64 cycles of its payload word,
in the order received. An event whose calibration starts after that sees the new word. Every event whose sof follows the
packet therefore sees it, because the packet's last payload word comes before the sof, at least 288 cycles ahead of the
event's last word, far more than the 64 cycles in which a write is performed. Each supercluster is calibrated when its
merger round ends, so an event whose sof came before the packet (at most two are in flight) can see either the old or
the new word for each supercluster.

Control registers
~~~~~~~~~~~~~~~~~

The top holds four control registers (target 0). Their bits are listed in the interface specification. The status
register holds the sticky flags, which also drive the ``sb_`` outputs, and a write of one to a bit clears it at once.

Masked towers
~~~~~~~~~~~~~

The block can leave out towers that the link layer knows to be bad, such as a dead or noisy channel. The link layer
marks such a tower with flag bit 15, the highest of the six flags. Bit 31 of the thresholds register is
``mask_enable``. With it set, every tower whose bit 15 is set reaches its tile with ET[9:0] zero and its flags as
received, so seeding, growth, the halo ET rounds and accumulation all take it as a tower of zero ET. With it clear, the
block behaves exactly as release 1.0. The tiles and the merger do not take part.

A write of ``mask_enable`` follows the rule of a threshold write: it is seen by every event whose sof follows the
packet, from word 0 on, and by no event before it. This holds also when the write's last payload word is at the pins in
the cycle just before the sof. The register takes a write three cycles after its payload word is at the pins, which is
when word 0 of such an event leaves the top's tile registers (the pin register, then the reorder stage and the tile
registers). The mask gates therefore sit between the tile registers and the tile pins, where the register is already
written when word 0 passes, and not in the reorder stage, which word 0 has already left. A reset clears
``mask_enable`` with the thresholds.

Release 1.1 added the mask as an ECO on release 1.0's routed top (doc/release_1.1.rst). From release 1.2 it is part of
the RTL: 32 towers a cycle, eight for each tile, each with a NAND of ``mask_enable`` and bit 15 and ten AND gates on
its ET bits, in the top's share of the path into the tiles (367 of its 400 ps at SS in release 1.1). The reorder stage
with the bit's next value would save those gates but not the 16 ps that a single-load version of that control path
missed by in release 1.1's trials, so the gates stay after the tile registers.

Masked flag
~~~~~~~~~~~

The status register's bit 6 (``masked``) tells software that the mask has zeroed a tower. Release 1.3 added it as a
metal-only change from spare cells, and from release 1.4 it is part of the RTL with the same behaviour at every port.
It is sticky and set by a word that the ingest writes to the tiles (``event_write``) with bit 15 set in at least one of its
eight towers, while the mask is in force for that word. The words of an event that starts too close to the last
accepted one are not written, and a packet word is never written, so neither sets the flag, although every packet
header carries bit 127, tower 7's bit 15. The words written before the cut of a short or cut event do set it.

The flag is taken from the ingest's pin register, before the four-way split, so eight bit-15 nets serve. Two registers
hold the word's state a cycle later: the word was written, and one of its towers had bit 15. In that cycle the word
passes the tile registers, and ``mask_enable`` holds the value that the mask gates apply to it, also after a write
just before the sof. The flag takes the two registers and ``mask_enable`` as it stands. A word at the pins in cycle n
sets the flag at the end of cycle n + 2, at the same edge as the ingest flags of that word. The
flag's register takes ``mask_enable``'s present value rather than its next one because the framing logic that decides
``event_write`` lies on the central channel, some 200 um from the status registers, and a flag in cycle n + 1 missed
setup there by 278 ps (runs/release_1_3_stage.rst). A reset or a status write of one to bit 6 clears the flag, and a
flag set in the cycle of that write stays set.

Framing and errors
------------------

The ingest has three states: hunting, in an event, and between events.

- Hunting follows reset and every framing error. A word with sof starts an event. A recognised header is decoded as a
  packet, so that tables can be loaded between reset and the first event, and the ingest keeps hunting after it.
  Every other word, also one that follows such a packet, is discarded without a flag.
- In an event, the 288 words must arrive in 288 consecutive cycles. A cycle without valid ends the event as short, and an
  sof at word 1 to 287 ends it and starts a new one. Both are framing errors, and the cut event is discarded.
- Between events, an sof starts an event and a recognised header a packet. A valid word that is neither is a framing error
  (such as word 288 of a long event) and sends the ingest to hunting.

An accepted event is a complete event that is not discarded. A complete event whose sof came less than 324 cycles after
the sof of the previous accepted event is discarded as a framing error, because the tiles could not take it. That flag
rises three cycles after the event's word 287 is at the pins.

Payload words of a packet need not arrive in consecutive cycles. An sof ends a packet early and keeps the items already
written, without a flag, since the sof itself is legal. A read header that sets the packet error flag, or a read dropped
on a full queue, skips nothing. Any other header that sets it skips count words, even above 32, unless an sof comes
first.

A discarded event is never processed and sends nothing. The tiles change their write buffer only when an event is
complete, so a cut event's words are overwritten by the next one. Each event's trailer word carries its event number: the
number of 324-cycle slots from the first sof after reset to the event's sof, rounded to the nearest slot, modulo 256,
which is floor((t_sof - t_first + 162) / 324) mod 256 with t in cycles. The first sof after reset counts even when its
event is later discarded. A
receiver that counts trailers can therefore see that an event was lost. The block never hangs, and the next sof starts a
clean event.

Output stream
-------------

For each processed event the merger sends its superclusters in calibrated-ET order, then one trailer word with
``sc_last``, in consecutive cycles. An event without superclusters sends the trailer alone. Readback words
(``sc_readback`` = 1) go out only in cycles without a supercluster or trailer word, one a cycle, in the order of their
requests. Word formats are in the interface specification.

Pipeline and cycle budget
-------------------------

Cycles are counted from the event's last tower word at the top's ports. The tile processes one event at a time while its
tower store takes the next one, so every tile stage must end within 324 cycles of the tile's start. All four tiles start in
the same cycle and run in lockstep, because their control has no data-dependent timing apart from the sweep count, which they
share.

=========================================== ======================= ============ ============
Stage                                       Cycles                  R = 6        R = 2
=========================================== ======================= ============ ============
ingest, reorder, last store write            4                       0 to 4       0 to 4
ET halo round                               4                       4 to 8       4 to 8
seed finding, one row a cycle               36 + 6                  8 to 50      8 to 50
seed-label round                            4                       50 to 54     50 to 54
sweeps, n of at most 8                      n (36/R + 4)            54 to 134    54 to 230
accumulation, one row a cycle               36 + 6                  134 to 176   230 to 272
partial return                              16 + 4                  176 to 196   272 to 292
clusters to the merger                      16 + 2                  196 to 214   292 to 310
merger rounds, each calibrated as it ends   12 x 10                 214 to 334   310 to 430
last calibration, sort, output              40                      334 to 374   430 to 470
=========================================== ======================= ============ ============

The tile is busy for at most 306 cycles at R = 2 (4 + 42 + 4 + 176 + 42 + 20 + 18, counted from its start at cycle 4), and
the merger for at most 176 (collection overlaps the tiles' send). Both fit the 324-cycle period. The last supercluster of an
event leaves at most 470 cycles after its last tower word at R = 2, and 374 at R = 6, against the limit of 648. These are
upper bounds: each row gives the longest the stage may take, and the RTL is held to them by the bench, which measures the
latency of every event.

The bench reports two figures from its workload run:

- ``event_interval_cycles``: the mean spacing of the trailer words of N events sent 324 cycles apart, (t_N - t_1) / (N - 1),
  rounded up. The first and last events of the workload are equal, so that their latencies cancel. Every event must come
  out.
- ``latency_cycles``: the largest number of cycles from an event's last tower word to its trailer word.

Reset
-----

``rst_n`` is synchronous and active low at every level. At the top it passes two flops, then a registered fan-out to each
partition's ``rst_n`` and to the top's own logic, and every partition registers it once more. All logic therefore enters
reset four cycles after ``rst_n`` falls at the port and leaves it in the same cycle, four cycles after ``rst_n`` rises.
Words in the four cycles after ``rst_n`` falls still reach the ingest, but what they start is cleared by the reset
(a calibration-table write among them can still complete). The outputs and the ``sb_`` flags hold their reset values
from five cycles after ``rst_n`` falls, the cycle after ``sb_ready`` falls. Every control register has a synchronous reset,
so one cycle of ``rst_n`` low (the minimum reset length) clears every pipeline. Data registers are not reset, because a
valid bit guards each of them. The SRAMs keep their contents, and the tower buffers are marked empty.

A reset clears the thresholds and the window table to their reset values, the sticky flags, the readback queue, the
table request FIFO and every event in flight, whose output is lost. An event word before ``sb_ready`` rises is ignored,
and the first word accepted is the one in the cycle in which ``sb_ready`` is first high. After reset the ingest hunts, so
an event already in progress on the link is discarded and packets are still decoded.

Clocking
--------

There is one clock, ``clk``, with no asynchronous domain. Modes are ``func`` (0.693 ns, which also covers capture) and
``shift`` (scan shift at 10 ns).

The root is at ``clk`` in the middle of the south edge. The trunk runs north in the central channel, tapping the top's own
registers and the merger near the root and reaching the four tile clock pins at the centre of the block on
mirror-symmetric branches. Budgets at SS:

- each partition's own insertion from its clock pin is at most 250 ps, with its sinks within 25 ps of its mean;
- the top places every partition's mean arrival, and its own registers, within 25 ps of one target of about 450 ps;
- so at most 100 ps lies between any two port registers, leaving 20 ps of the 120 ps limit for OCV. Insertion is at most
  650 ps to every flop and SRAM clock pin, and skew at most 60 ps within a partition.

A partition's mean arrival is the top's delay to its clock pin plus its own insertion. The upper bound of 250 ps leaves
the top 200 ps to reach the tiles' clock pins at the centre of the block, which its trunk does with balancing buffers to
spare (224 ps at SS in release 1.0, three of them included). No budget needs a least own insertion. Every port budget
counts from the partition's own mean arrival, and the top's tree adds what a shorter partition tree lacks ahead of its
clock pin: the merger, whose own insertion is 146.6 ps at SS, has its clock pin reached at 304 ps (release 1.0). The
range stated up to release 1.0, 150 to 250 ps, had a lower bound that protected no budget, and the merger lay under it.

The tile's SRAM clock pins hang on the register tree, not on a separate macro tree. Clock gates (``clock_gate``, an
ASAP7 ICG cell with its test enable on ``scan_en``) gate the tile's label array and the merger's tables where they idle.
Hold across levels is closed at FF with OCV by latency balancing first and hold buffers second, under 7% of cell area at
each level.

The top's own registers lie nearest the root, so the tree reaches them first. Buffers between the clock port and the
root buffer hold them back until their estimated mean lies within 10 ps of 450 ps at SS, and the partitions are then
balanced to that mean with buffers ahead of their clock pins. The estimate prices a clock net by the layers of the
clock range, and the top's long trunks are routed on M6 and M7, which extract at about 0.7 of the resistance of a range
that starts at M2. The top's clock range is therefore M6 to M7 at the clock tree and route stages, and its clock wires
are estimated on M7 (runs/top_clock_arrival.rst). The partitions keep M2 to M6 and M5.

The same tree is about a third faster at FF. There the partitions' own insertion is at most 170 ps, their sinks stay within
25 ps of their mean, and the means stay within 25 ps of a common target of about 300 ps.

Clock-path slew
~~~~~~~~~~~~~~~

Every level's SDC limits the transition on clock paths to 80 ps in both modes (``set_max_transition -clock_path``), and
the trees are built to meet it at SS. The limit is set by these figures:

- The kit characterises the flops' and clock gates' clock pins from 5 to 320 ps, and the SRAM stand-ins' clock pins from
  9 to 227 ps. At 80 ps, an index point of the cell tables, every clock pin lies well inside both ranges.
- A scan flop's clock-to-output at SS grows by about 10 ps when its clock slew goes from 40 to 80 ps (``SDFHx1``, RVT,
  smallest load). Between a sink at the trees' usual 40 ps and one at the limit, that is under half of the 25 ps that a
  partition's sinks may spread around their mean, and the spread of insertion is measured with the real slews.
- A buffer's output slew at SS is about 1.5 times its slew at TT, so 80 ps at SS is about 53 ps at TT, inside the sign-off
  command's own 60 ps limit on clock pins at TT.

The limit bounds the trees; it is not their aim. The tree builder aims its leaves at the SDC's clock-path limit unless
it is given its own, and aimed at 80 ps it built longer, slower leaves that put every mean arrival some 50 ps behind the
target of about 450 ps at SS. The trees are therefore built aiming at 37.5 ps on their leaves, the pace at which the
clock buffers drive their usual loads, and the 80 ps limit is left as margin for the slowest pin.

``make check-clock-slew-all`` reads the slew at every pin of every clock tree on the final layout (the clock port, every
buffer, clock gate, flop and SRAM clock pin, and at the top the partitions' clock pins) at SS, TT and FF in both modes, and
fails where one is over.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered next to the pin, inputs and outputs alike, except the clock, reset fan-in and scan.
One set of budgets holds for all four tiles and for the merger. Every time counts from the partition's own mean clock
arrival:

======================================= ========= ======== ========= ====================================
Port class                              mode      max (ns) min (ns)  Meaning
======================================= ========= ======== ========= ====================================
every data input                        ``func``  0.400    0.030     arrival at the pin
tile ``xchg_`` inputs                   ``func``  0.400    0.025     abutting neighbour's pins
every data output                       ``func``  0.400    -0.030    required before the next edge, and
                                                                     held until 30 ps after the edge
tile ``cluster_`` outputs               ``func``  0.450    -0.030    the long feed to the merger
merger ``cluster_`` inputs              ``func``  0.440    0.050     the long feed from the tiles
``rst_n``                               ``func``  0.400    0.030     as a data input
merger ``cfg_`` inputs, ``rst_n``       ``func``  0.400    0.025     the top's registers beside the merger
``scan_en``, ``scan_in``                ``func``  0.400    0.000     test controller and the top's wire
``scan_out``                            ``func``  0.520    0.000     shares the top's sideband budget
every input, ``scan_out``               ``shift`` 6.0      0.0       test controller and the top's wire
every other output                      ``shift`` 6.0      -0.030    as in ``func``
======================================= ========= ======== ========= ====================================

A partition then has 0.693 - 0.400 - 0.021 = 0.272 ns from its clock to an output pin, and the same from an input pin to
its first register. The top's share of a path is its own delay on the path plus the sending side's mean clock arrival
minus the receiving side's, because the top owns the clock tree and so the offset between partitions. For setup the
shares add up as sender + top + receiver = period - uncertainty, and for hold as the sender's 30 ps guarantee + top's
share at least the receiver's minimum arrival. The top's shares are therefore:

=================================== ========= ========================================= ========== ==========
Path class                          mode      ends of the top's share                   max (ps),  min (ps),
                                                                                        SS         FF and SS
=================================== ========= ========================================= ========== ==========
tile to tile (eta, phi, diagonal)   ``func``  output pin to input pin                   128        -5
tile to merger (``cluster_``)       ``func``  output pin to input pin                   218        20
top to tile                         ``func``  top register's clock to the input pin     400        30
top to merger                       ``func``  top register's clock to the input pin     400        25
merger to top (``out_``, ``rb_``)   ``func``  output pin to the top register            360        -10
top scan input to a partition       ``func``  top port to the input pin                 none       0
partition scan output to the top    ``func``  output pin to the top port                170        0
tile to tile, tile to merger        ``shift`` output pin to input pin                   2000       -30
top to a partition, scan included   ``shift`` top register or port to the input pin     6000       0
merger to top                       ``shift`` output pin to the top register            5900       -10
partition scan output to the top    ``shift`` output pin to the top port                3000       0
=================================== ========= ========================================= ========== ==========

A share that starts at a top port includes the port's input delay, and one that ends at a top port is held to the
port's output delay.

Between two neighbouring tiles the top gets 693 - 21 - 2 x 272 = 128 ps, which the 12 um channels meet with a few
buffers. The exchange pins of neighbouring tiles abut, so the top's wire adds almost nothing for hold and the tiles' mean
arrivals may differ by a picosecond either way. The tiles' exchange inputs therefore assume 25 ps, which leaves the top
a share of -5 ps there. The ``cluster_`` feed runs about 150 um from the tiles' pins at the centre of the block down the central channel
to the merger, so there the tile keeps 0.693 - 0.450 - 0.021 = 0.222 ns, the merger 0.232 ns and the top
693 - 21 - 222 - 232 = 218 ps. The merger's ``cluster_`` inputs assume 50 ps of that feed for hold, which saves the hold
buffers that would otherwise lengthen its input paths, so the top must give at least 50 - 30 = 20 ps there. Into a
partition the top must deliver the data inside the receiver's input window of 30 to 400 ps. The top's configuration and
reset registers for the merger stand in the top's own region beside it, where their shortest wires came within a
picosecond of 30 ps at FF; the merger's ``cfg_`` inputs and ``rst_n`` therefore assume 25 ps. Into the top's own
registers a partition's data leaves by 272 ps, so the top has 400 ps less the register's setup time (up to 40 ps at
SS), and it holds with the sender's 30 ps guarantee if the top's share is above its registers' hold time (up to 12 ps at
FF) plus the 8 ps hold uncertainty, less 30 ps. A partition's ``scan_out`` reaches its pin by
0.693 - 0.520 - 0.021 = 0.152 ns, so 693 - 21 - 152 - 350 = 170 ps is left to the top's wire to its ``scan_out`` port.
``scan_in`` is read only in shift, and its hold in ``func`` needs no wire from the top. In ``shift`` the 6.0 ns budgets
leave each partition 3.979 ns, so the top gets 10000 - 21 - 2 x 3979 = 2042 ps between two partitions and 3000 ps from a
partition's pin to a top scan port with its 3.0 ns budget.

The shares are kept in constraints/partition_budgets.tsv, and ``make check-budgets`` measures every class at SS and FF,
per class and per tile instance. It takes the top's delay from pin to pin on the top's routed layout with the
partitions' routed timing views, as sign-off times the top, and the partitions' mean clock arrivals and the slacks from
the flat timing of both levels. doc/integration.rst gives the figures.

Floorplan
---------

The outline is rectangular. The link layer abuts the south edge, so every tower, supercluster and sideband pin, ``clk`` and
the scan ports sit there, in the link layer's lane order (west to east): tower lanes (``tower_data[0]`` first),
supercluster lanes, sideband, ``clk``, with scan ports at both ends, each chain's pins at the end nearer its partition.

::

   +---------------------+--+---------------------+
   | u_tile_2 (MX)       |  | u_tile_3 (R180)     |  phi 36..71
   +---------------------+  +---------------------+  <- 12 um channel
   | u_tile_0 (R0)       |  | u_tile_1 (MY)       |  phi 0..35
   +---------------------+--+---------------------+
   | top: ingest, config,   | u_merger            |
   | output stage           |                     |
   +------------------------+---------------------+

Placement matches the local coordinates: u_tile_0 R0, u_tile_1 MY, u_tile_2 MX, u_tile_3 R180. Every exchange pin
(column 15, rows 0 and 35, both corners) and the tile's clock pin sit on the tile's own north and east edges, which face the
centre of the 2 x 2 block. The eta exchange is on the east edge, and every other pin that the top wires (feed,
configuration, reset, clusters and scan) is on the north edge, so the four feeds meet at the centre on mirror-symmetric
paths in every orientation. The merger spans the bottom row east of the top's own logic, with its cluster pins at the
middle of its north edge and its clock pin on its south edge, towards the root. Row 0 lies at the far side of the quadrant, so the tile carries its row-0 and wrap-corner labels
to those pins through its own registers. Partitions start at 62% utilization (the merger, which is bound by wiring, at 56%),
and the plain channels between partitions are at most 12 um wide. The partition sizes, recomputed from synthesis, and the
die size are in doc/integration.rst.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 with their supply pins on M6. The top routes signals on M1 to M7. M7 (vertical) may cross
partitions, while horizontal top wires run only in channels and the top's own region. The top's M8 and M9 mesh covers the
die and joins the partitions' M6 pins through M7. The sources are the chip's bump pads over the block, 16 um pads on a
50 um pitch for each rail, interleaved. The 3% static IR-drop limit is shared as 2.0% at the top and 1.0% in each
partition, at 3 mW for each tower-store SRAM and 2 mW for the calibration SRAM. The top's drop counts each partition at
its power budget: 55 mW for a tile and 17 mW for the merger, their SRAMs at those figures. The stand-ins' Liberty gives
10.9 and 6.0 mW a SRAM, which the partitions' own runs count in full, so a tile's own run must read at most 86.6 mW and
the merger's at most 21.0 mW.

Scan
----

Every flop is a scan flop. Flops are swapped after the floorplan and stitched by location after global placement at every
level, in chains of at most 400 flops that never cross a partition boundary. Each partition's chains end at its own
``scan_in`` and ``scan_out`` ports, which the top wires to its own ports. The first synthesis gave about 20,000 flops in a
tile, 11,800 in the merger and 1,400 in the top's own logic, so a tile has 56 chains, the merger 36 and the top's own
logic 8, and the top has 268 of each. The spare flops of release 1.2 add to them (Spare cells and revision).

``scan_en`` is held at 0 by case analysis in ``func``. In ``shift`` it is left free and timed from its 3.0 ns input delay at
10 ns, so its buffer tree has setup and hold checks to every scan flop and clock gate. The test controller must leave at
least one 10 ns period between a change of ``scan_en`` and the next capture edge. ``scan_out`` is live in ``func`` and
meets the 350 ps sideband budget there, so each chain ends at a flop next to its port. In ``func`` no scan flop selects its scan input,
so the setup of the top's ``scan_in`` paths is not timed there and their hold is. The final netlist's equivalence with
the RTL, which never reads ``scan_in``, under ``scan_en`` low proves that no state depends on them in that mode.

Spare cells and revision
------------------------

Every level carries spare cells, so that a later fix can be made on the metal layers alone. They sit in islands on a
grid of squares over the standard-cell area, placed after global placement and legalized with the rest. An island
holds two inverters (x1, x3), two buffers (x2, x4), a two-input NAND, NOR, AND, OR and XOR, an AO22, an AOI22 and an
OAI22 (the kit has no multiplexer, and AO22 or AOI22 with an inverter serves as one), two scan flops and a tie cell of
each value: 16 spares, with the island's own tie cell that holds their inputs low. Spare gates have every input tied and
no net on their output, and they are kept from optimization. Spare flops have the data input tied, the clock from the
tree, which balances them as sinks, and the scan input and enable connected, and their output drives only the next link
of the level's chain, so a flop taken into use keeps full scan. A spare flop is never the first or last flop of a chain.

The squares are sized by the distance rule, every logic cell within 25 um of an island (a square's centre is at most
0.71 of its diagonal pitch from its corners), and in the partitions also by the share, about 1% of the cells. A square
gets an island where it holds logic at global placement or has at least 2% of its area free of blocks.

======================= ====================== ========= ============================================================
Level                   Squares (um)           Islands   Spares
======================= ====================== ========= ============================================================
cluster_tile            7 x 8 of 21.6 x 19.0   56        896, 112 of them flops
cluster_merger          12 x 2 of 22.0 x 23.2  24        384, 48 of them flops
supercluster_builder    11 x 13 of 29.4 x 30.2 53        848, 106 of them flops; the top's logic lies along thin
                                                         regions (the south strip, the central column channel, the
                                                         centre crossing and the channel above the merger)
======================= ====================== ========= ============================================================

The spare flops lengthen the chains: a tile's 22,233 flops fill its 56 chains with 397 or 398 each, the merger's 36
chains hold 331 or 332 and the top's own 8 chains 183, all within 400, so the chain counts and the top's scan ports stay.

The identity register's revision field (bits 15:8) comes from tie cells, one pair for each bit: the cell of the bit's
value drives the readback logic and a cell of the other value stands unconnected beside it. Both are kept by
synthesis and layout and placed next to the readback gate. A later metal-only change sets any revision by moving each
changed bit's connection from one cell of its pair to the other. Release 1.2 reads revision 3 and release 1.4
revision 5.

Release 1.3 is the first change on release 1.2's base layers. It takes nineteen spare gates and three spare flops
of the top into use for the masked flag, and moves revision bits 0 to 2 to the other cell of their pairs, so it
reads revision 4. It changes 56 nets on V1 to M7 and no cell (runs/release_1_3_stage.rst, doc/release_1.3.rst).

Release 1.4 lays the top out again with the flag in its RTL. Its islands are placed anew by the same rules, with the
same census, and every spare is unused. On every level's final layout, with every other net held as a metal-only change
holds it, each signal pin of every spare gate and spare flop and the free tie cell of each revision pair must reach an
access point of the router (runs/access_check.rst), because in release 1.3 the held wires of other nets had shut in
one spare's output.

RTL freeze
----------

The RTL was frozen at commit ``d7de3d7``, after which the whole sign-off runs of every level passed their bench,
coverage, mutant, RTL and equivalence checks. Release 1.2 changes it once, at commit ``81fe9d3``: the masked towers of
release 1.1 move from the ECO's patch into the RTL, and the revision, now 3, comes from kept tie cells. The partitions'
own files do not change. A later RTL change needs a reason from a report, a review or a failing test, written in its
commit. Release 1.3 changed the top's RTL by a patch that make applied to a copy, so that release 1.2's RTL
built its base layers. Release 1.4 changes the top's RTL at commit ``0b82758``: release 1.3's change request, the
masked flag, is written into the RTL with the same edges, and the revision becomes 5. The partitions' files do not
change.
