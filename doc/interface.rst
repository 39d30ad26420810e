Interface specification
=======================

This is what is seen at the ports and registers of the supercluster builder and its two hardened partitions. Every port
is synchronous to the rising edge of ``clk``. A pulse is high for exactly one cycle. Widths use the constants of
``supercluster_pkg`` (R = ``SWEEP_ROWS``).

Top: supercluster_builder
-------------------------

================================ ===== ======= =================================================================
Port                             Dir   Width   Function
================================ ===== ======= =================================================================
``clk``                          in    1       the only clock, 0.693 ns in ``func``, 10 ns in ``shift``
``rst_n``                        in    1       synchronous reset, active low, at least one cycle
``tower_valid``                  in    1       a word is on ``tower_data`` this cycle
``tower_sof``                    in    1       this word is word 0 of an event (only with ``tower_valid``)
``tower_data``                   in    128     tower word or configuration packet word
``sc_valid``                     out   1       a word is on ``sc_data`` this cycle
``sc_last``                      out   1       this word is an event's trailer
``sc_readback``                  out   1       this word is a readback word
``sc_data``                      out   64      supercluster, trailer or readback word
``sb_ready``                     out   1       the ingest accepts words (low from 4 cycles after ``rst_n`` falls until 4 cycles after it rises)
``sb_framing_error``             out   1       sticky: framing error
``sb_packet_error``              out   1       sticky: packet error
``sb_seed_overflow``             out   1       sticky: some tile found more than 16 seeds
``sb_sc_overflow``               out   1       sticky: some event had more than 12 superclusters
``sb_sweep_limit``               out   1       sticky: some event did not converge in 8 sweeps
``scan_en``                      in    1       scan enable (0 in ``func``)
``scan_in``                      in    268     scan chain inputs
``scan_out``                     out   268     scan chain outputs
================================ ===== ======= =================================================================

``sc_last`` and ``sc_readback`` are never high together, and neither is high without ``sc_valid``. The sticky flags rise in the
cycle after the trailer word that sets them (event flags), or three cycles after the word at the pins that sets them
(ingest flags), and stay high until reset or a status write clears them. The flags of one event are also in its trailer word.

Output words
~~~~~~~~~~~~

Supercluster word (``sc_valid`` = 1, ``sc_last`` = 0, ``sc_readback`` = 0):

========== ============================================
Bits       Field
========== ============================================
21:0       calibrated ET
43:22      raw ET, the sum of the absorbed clusters
48:44      seed eta (global, 0 to 31)
55:49      seed phi (global, 0 to 71)
62:56      clusters absorbed (1 to 64)
63         zero
========== ============================================

Trailer word (``sc_valid`` = 1, ``sc_last`` = 1, ``sc_readback`` = 0):

========== ============================================
Bits       Field
========== ============================================
7:0        event number
11:8       superclusters sent (0 to 12)
12         supercluster overflow
13         seed overflow (any tile)
15         sweep limit
19:16      sweeps run (1 to 8)
63:20      zero, and bit 14
========== ============================================

Readback word (``sc_valid`` = 1, ``sc_last`` = 0, ``sc_readback`` = 1):

========== ============================================
Bits       Field
========== ============================================
31:0       data
47:32      address
51:48      target
63:52      zero
========== ============================================

Packets
~~~~~~~

Header word:

========== ================================================================
Bits       Field
========== ================================================================
127:96     signature, ``A5C3_3C5A`` (hex)
95:92      opcode: 1 write, 2 read
91:88      target: 0 control registers, 1 window table, 2 calibration table
87:80      zero
79:64      address of the first item
63:48      count of items, 1 to 32
47:1       zero
0          parity, so that the XOR of bits 127 to 0 is zero
========== ================================================================

A payload word holds one item in bits 31 to 0. Bits 127 to 32 are ignored. A recognised header and its payload are never
written to a tile.

Control registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ ======== ============ ========================================================
Address  Name         Access   Reset        Bits
======== ============ ======== ============ ========================================================
0        thresholds   rw       0x0001_0004  9:0 seed threshold, 25:16 neighbour threshold, 31 ``mask_enable``
                                            (from release 1.1), others 0
1        status       r, w1c   0            0 framing, 1 packet, 2 seed overflow,
                                            4 supercluster overflow, 5 sweep limit,
                                            6 masked (from release 1.3)
2        identity     r        0x5CB0_05RR  31:16 ``5CB0``, 15:8 revision (1 in release 1.0, 2 in release 1.1,
                                            3 in release 1.2, 4 in release 1.3, 5 in release 1.4), 7:0 R
3        events       r        0            complete events accepted since reset, modulo 2^32, each counted
                                            from three cycles after its word 287 at the pins
======== ============ ======== ============ ========================================================

A write to a read-only register is ignored without a flag. A threshold write is seen from the next event whose sof follows
it. So is a write of ``mask_enable``, from word 0 on, also when the write's last payload word is at the pins in the cycle
just before the sof. With ``mask_enable`` set, a tower whose flag bit 15 is set reaches its tile with ET[9:0] zero and its
flags unchanged. A write of register 0 writes all its fields, so a change of ``mask_enable`` alone repeats the
thresholds. A status write clears the bits written as one three cycles after its payload word at the pins, and a flag set in that
same cycle stays set.

Status bit 6 (``masked``, from release 1.3) tells software that the mask took effect. It is set by a word that the
ingest writes to the tiles with flag bit 15 set in at least one of its eight towers, while ``mask_enable`` is in force
for that word, which is the value that the tile registers apply to it. The words written to the tiles are those of
every event that does not start too close to the last accepted one, the words written before the cut of a short or
cut event included. A packet
word never sets it (bit 127 of a packet header is tower 7's bit 15), nor does a word of an event whose sof comes
too close to the last accepted one, since such an event is never written. A word at the pins in cycle n sets the flag
at the end of cycle n + 2, so it reads one from cycle n + 3 on. Reset and a status write of one to bit 6 clear it, as
the other bits. The flag has no ``sb_`` port and no trailer bit.

A control register read returns each register as it stands in the cycle in which the readback path forms that item.
For a read header at the pins in cycle e, with no other read queued or in service and no readback word waiting for the
output, item k of the packet is formed in cycle e + 4 + k. A status item formed in cycle s shows a flag set at the end
of cycle s - 1 and not one set at the end of cycle s, so a status read alone (address 1, one item) shows bit 6 for a
flagged word at the pins up to cycle e + 1. A read queued behind another read forms its first item in cycle e + 4 or
two cycles after the last item of the read ahead, whichever is later. The items of a control register read come in
consecutive cycles, so one of c items whose first item was formed in cycle f forms its last in cycle f + c - 1. Behind
a table read the cycle depends on when the merger answers. A formed readback word waits while supercluster and trailer
words hold the output, and the next item is formed no sooner than the cycle in which the output stage takes that word.

Window table (target 1)
~~~~~~~~~~~~~~~~~~~~~~~

64 entries at address {ET bin[2:0], eta bin[2:0]}. Bits 3:0 are the eta half-width and bits 7:4 the phi half-width; bits
31:8 are ignored on write and read as zero. Every entry resets to 0x21. A read returns the pending table, which holds
every write received so far.

Calibration table (target 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

256 words at address {eta distance[3:0], calibration ET bin[3:0]}: bits 31:16 gain, 15:0 signed offset. No reset value.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- Calibration SRAM port. Calibration reads have priority. Table writes and readback reads wait in one FIFO of 32 entries,
  in the order received, and each waits at most 64 cycles.
- Readback order. Read packets are served in order, one item at a time, and their words leave in that order. A read that
  follows a write packet to the same table returns the written data. A write packet that arrives while an earlier read
  packet is still being served may be seen by that read's later items or not: that order is free. A write packet that
  arrives after a read packet's header and before its last item is formed may be seen by its items or not: that order
  is free.
- Output slots. Supercluster and trailer words win every cycle. A readback word waits for a cycle with neither, and never
  splits an event's words.
- Configuration while events are in flight. Thresholds, ``mask_enable`` and the window table follow the rule of the
  specification (seen from the next sof). A calibration write can reach an event in flight for some superclusters and not others.
- A status write and a new flag in one cycle: the flag stays set. This holds for bit 6 as for the others.

Tile: cluster_tile
------------------

============================== ===== ======= ===================================================================
Port                           Dir   Width   Function
============================== ===== ======= ===================================================================
``clk``, ``rst_n``             in    1       clock and reset (registered once more inside)
``tile_index``                 in    2       t, tied at the top
``feed_valid``                 in    1       write ``feed_data`` into the write buffer
``feed_row``                   in    6       local row, 0 to 35
``feed_half``                  in    1       0: local columns 0 to 7, 1: columns 8 to 15
``feed_data``                  in    128     eight towers in local column order, lowest column in bits 15:0
``feed_done``                  in    1       pulse: the write buffer holds a complete event; start it
``feed_event``                 in    8       event number, with ``feed_done``
``cfg_seed_threshold``         in    10      sampled with ``feed_done``
``cfg_neighbour_threshold``    in    10      sampled with ``feed_done``
``xchg_eta_valid_out``         out   1       the eta link carries a round this cycle
``xchg_eta_kind_out``          out   2       0 ET, 1 labels, 2 partial
``xchg_eta_change_out``        out   1       own change flag of the last sweep
``xchg_eta_data_out``          out   576     36 words of 16 bits, word r = column 15, row r
``xchg_phi_valid_out``         out   1       as for eta
``xchg_phi_kind_out``          out   2
``xchg_phi_change_out``        out   1
``xchg_phi_data_out``          out   512     words 0 to 15: row 0, columns 0 to 15; 16 to 31: row 35
``xchg_diag_valid_out``        out   1
``xchg_diag_kind_out``         out   2
``xchg_diag_change_out``       out   1
``xchg_diag_data_out``         out   32      word 0: column 15 row 0; word 1: column 15 row 35
``xchg_*_in``                  in            the neighbour's ``xchg_*_out`` of the same name
``cluster_valid``              out   1       a cluster record this cycle
``cluster_index``              out   4       seed index
``cluster_et``                 out   22      ET sum
``cluster_eta``                out   5       seed eta, global
``cluster_phi``                out   7       seed phi, global
``cluster_done``               out   1       pulse: the tile's clusters for the event are sent
``cluster_event``              out   8       event number, with ``cluster_done``
``cluster_flags``              out   2       0 seed overflow, 1 sweep limit, with ``cluster_done``
``cluster_sweeps``             out   4       sweeps run, with ``cluster_done``
``scan_en``                    in    1
``scan_in``                    in    56
``scan_out``                   out   56
============================== ===== ======= ===================================================================

The top drives ``feed_*`` of a tile with towers already in local order. A word may be written more than once; the last
write before ``feed_done`` counts. ``feed_done`` switches the write buffer, so a cut event (no ``feed_done``) is
overwritten by the next. The top sends ``feed_done`` to all four tiles in the same cycle, and starts an event only when
the tiles can take it (at least 324 cycles after the last start).

On the exchange links an ET round carries ET[9:0] in each 16-bit word (upper bits zero), a label round carries labels,
and a partial record carries {index[3:0], sum[21:0]} in bits 25:0. A tile sends one ET round, one seed-label round and one
label round after each sweep, then its partial records, at most 16 on each link, one a cycle. All tiles send in the
same cycles. Labels reach the neighbour's input registers at most 4 cycles after the sweep that made them ends. A link
never carries kind 3. Between rounds it holds the kind, change flag and data of its last round, because the receiving
tile keeps that round as its halo.

Records leave with ``cluster_valid`` in index order, for present clusters only (non-zero sum), and ``cluster_done``
follows the last one.

Merger: cluster_merger
----------------------

============================== ===== ======= ===================================================================
Port                           Dir   Width   Function
============================== ===== ======= ===================================================================
``clk``, ``rst_n``             in    1
``cluster_valid``              in    4       bit t: tile t's record this cycle
``cluster_index``              in    16      4 bits a tile
``cluster_et``                 in    88      22 bits a tile
``cluster_eta``                in    20      5 bits a tile
``cluster_phi``                in    28      7 bits a tile
``cluster_done``               in    4       bit t: tile t is done
``cluster_event``              in    8       tile 0's event number
``cluster_flags``              in    8       2 bits a tile
``cluster_sweeps``             in    4       tile 0's sweep count
``cfg_req_valid``              in    1       a table request this cycle
``cfg_req_write``              in    1       1 write, 0 read
``cfg_req_table``              in    1       0 window table, 1 calibration table
``cfg_req_address``            in    8
``cfg_req_data``               in    32
``cfg_event_valid``            in    1       pulse: an accepted event is complete; copy the pending window table
``cfg_event``                  in    8       its event number
``rb_valid``                   out   1       pulse: readback data for the oldest read request
``rb_data``                    out   32
``out_valid``                  out   1       a supercluster or trailer word
``out_last``                   out   1       the trailer
``out_data``                   out   63      word as at the top's ``sc_data`` bits 62:0 (bit 63 is always zero)
``scan_en``                    in    1
``scan_in``                    in    36
``scan_out``                   out   36
============================== ===== ======= ===================================================================

The merger starts an event when all four ``cluster_done`` bits have been seen. It sends one read response for each read
request, in request order; window reads answer three cycles after the request (``rb_valid`` is high in cycle t + 3 for
a request in cycle t), and calibration reads when the FIFO reaches them. The top issues a read only when the previous
read has been answered. An event's ``out_`` words leave in consecutive cycles.
