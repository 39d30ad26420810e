Release 1.3: the metal-only stage
=================================

Release 1.3 adds the masked flag (status bit 6) and revision 4 to release 1.2's routed top on the metal layers alone.
The stage (eco/release_1_3/) starts from the rebuilt release 1.2 top once every level's fingerprint, wires included,
equals the committed one, and runs four sessions at a pinned four threads:

- metal.tcl reads the start's database and extracted wires, records the slack of every net that it will tap, takes
  spare gates and spare flops into use by connections alone, moves three revision bits to their other tie cell,
  lists every net whose connections changed and takes their wires off.
- held_route.tcl reads that DEF in a scratch session, turns every other net into a special net whose wires are
  special wires, and routes the changed nets on M2 to M7.
- splice_def.py puts the new wiring into the changed DEF, and fails if any other net, the special nets or the
  components differ from the start's DEF, or if a changed net has a wire on M1, M8 or M9.
- metal_final.tcl reads the spliced DEF, writes the final views, extracts and reads the slack again.

The whole stage takes about two and a half minutes, nine seconds of it routing. Runs 47 to 50 of runs/runs.rst were
made on the layout inputs of release 1.2, rebuilt with fingerprints equal.

Run 47: the flag at the mask's next value
-----------------------------------------

The first patch took the flag from the ingest's word and ``mask_enable``'s next value (its flop's D net), so that
the flag would rise at the edge at which the word enters the tile registers. ``event_write`` is not a net of the
released netlist: synthesis folded it into the four tile-valid registers' inputs, next to the tile registers on the
central channel. Its parts are the spacing compare of the 9-bit ``since_accept`` count, ``continue_word`` and
``spacing_ok``, all on the channel at y = 190 to 230 um, while the readback and status registers sit in the south
strip at y = 61 um. The stage took an AO22 on the channel and two buffers down it::

   Startpoint: u_ingest.since_accept[5]$_SDFFE_PP0P_
   Endpoint: spare_14_flop_0 (rising edge-triggered flip-flop clocked by clk)
     714.4 v _10125_/Y (OR5x1_ASAP7_75t_R)
     778.4 ^ _10126_/Y (NOR2x2_ASAP7_75t_L)
     948.6 ^ spare_36_ao22x1/Y (AO22x1_ASAP7_75t_R)
    1079.9 ^ spare_34_bufx4/Y (BUFx4_ASAP7_75t_R)
    1168.5 ^ spare_16_bufx4/Y (BUFx4_ASAP7_75t_R)
    1302.5   data arrival time
    1024.7   data required time
    -277.7   slack (VIOLATED)

The compare alone reaches 778 ps, and about 200 um from the channel to the south strip cost 220 ps with two spare
buffers, so no choice of spares closes the path. We took the other form that the plan allows: the ingest registers
the written word and its flagged towers once, each in a spare flop, and the flag then takes the present
``mask_enable``, which the tile registers apply to the same word. The flag rises one edge later, at n + 2 for a word
sampled at the pins at edge n. The RTL patch, the model and the cases state that edge.

Run 48: the set condition registered
------------------------------------

The register of the written word went beside the AO22 on the channel, its QN down the channel through a buffer and an
inverter, and the flagged word's register beside the tower registers. Detailed routing stopped at once::

   [ERROR DRT-0073] No access point for spare_26_nor2x1/Y (NOR2x1_ASAP7_75t_R). 1 pins have none ...

Each island has one gate of each kind, and the NOR2 gates of the islands near the registers were already taken, so the
stage had reached 37 um for one. That island's NOR2 output is covered by held wires, which the router may not move.
The stage now lets each function take any island kind that makes it: a NOR2 may be an AOI22 with its inputs paired, a
NAND2 an OAI22 and an OR2 an AO22.

Runs 49 and 50: the order of the gates
--------------------------------------

Run 49 routed with no violation, at +43.8 ps at SS. Its worst path ran from the readback address register through
gates that the tower logic had left for it in islands 30 um away. Run 50 takes the spares nearest to the flag's
register for the flag's own gates first, then the readback gates, with the last beside the readback register's gate,
and the tower gates after them. The stage's report of run 50:

::

   release 1.3 slack before:
   corner SS: setup 59.8 ps, hold 30.7 ps
   corner FF: setup 138.3 ps, hold 13.2 ps
   release 1.3 changed nets: 56
   held nets: 12364, with 213853 shapes; changed nets: 56
   detailed route violations: 0
   splice_def: 56 nets spliced, 0 vias added; other nets, SPECIALNETS and COMPONENTS as in .../supercluster_builder.def
   release 1.3 slack after:
   corner SS: setup 60.6 ps, hold 28.3 ps
   corner FF: setup 138.3 ps, hold 13.2 ps
   revision after: 4

Every tapped net's existing paths kept positive slack. Through the loads that each net had at the start (ps):

=========================== ========== =========== ============= =========== ==========
Net                         Setup SS   Setup SS    Hold FF       Hold FF     Nets
                            before     after       before        after
=========================== ========== =========== ============= =========== ==========
tower bit 15, worst of 8    122.5      111.0       20.4          27.6        8
``mask_enable`` (QN)        117.4      108.4       19.3          19.9        1
``core_rst_n`` (QN)         154.0      144.7       23.2          26.0        1
status write, data bit 6    220.6      210.5       22.4          60.3        2
readback address, waiting   145.3      132.4       21.1          24.1        3
framing nets on the channel 139.8      115.6       68.9          103.8       3
readback bit 6 gate input   204.6      148.3       42.6          59.0        1
=========================== ========== =========== ============= =========== ==========

The change's own registers meet setup at SS by 119 ps or more and hold at FF by 20.8 ps or more. The full table is
the stage's slack.txt.

What the change is made of
--------------------------

Nineteen spare gates and three spare flops from nine islands, listed with their function in the hand-off's
supercluster_builder_spares_used.tsv: seven gates for bit 15 of the eight towers into the flagged word's register,
an AO22 into the written word's register, a buffer and an inverter on the channel, five gates for the flag and four
for its readback. The 56 changed nets are 19 tapped nets, 3 spare flops' chain links that gained a load, 19 new
gate outputs, 6 revision tie nets and 9 island tie nets that lost inputs. They use V1 to V6 and M2 to M7 (1,355 um of
wire against 638 um before on the nets that existed), and the GDS comparison with release 1.2 (mask list) finds
those twelve layers changed and M1, M8 and M9 unchanged. The spare flops keep their chain places, and the scan shift
check passes through all eight of the top's chains.

The stage's report of the changed nets gives each net's pins, the layers of its wires and vias, and its wire length
after the change and at the start (a dash for a new net). M1 is listed where a V1 via lands on a cell's pin; no
changed net has an M1 wire::

   net                          pins  layers                                  length_um  start_um
   _00258_                         8  M1 V1 M2 V2 M3 V3 M4 V4 M5                 37.344    30.486
   _00322_                         4  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           53.018     1.710
   _01086_                         6  M1 V1 M2 V2 M3 V3 M4                       14.691     9.360
   _01102_                         6  M1 V1 M2 V2 M3 V3 M4                       15.066     7.794
   _01118_                         5  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           19.042    18.480
   _01134_                         6  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           32.337    31.593
   _01150_                         6  M1 V1 M2 V2 M3 V3 M4                       22.605    19.692
   _01166_                         9  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           46.431    34.119
   _01182_                         6  M1 V1 M2 V2 M3 V3 M4 V4 M5                 13.347     7.398
   _01198_                         5  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           17.610     1.062
   _01325_                         6  M1 V1 M2 V2 M3 V3 M4                       20.505    19.332
   _01328_                         6  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           84.765    82.951
   _01334_                        10  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7    104.810   103.118
   _07038_                         9  M1 V1 M2 V2 M3 V3 M4 V4 M5                 24.282    15.966
   _07062_                         2  M1 V1 M2 V2 M3                             23.346    25.038
   _07067_                         1  -                                           0.000     0.270
   _07072_                         1  -                                           0.000     0.270
   _07079_                         1  -                                           0.000     0.432
   _07233_                         7  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     79.857    73.911
   _07868_                         4  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           59.168     1.872
   _07871_                         7  M1 V1 M2 V2 M3 V3 M4 V4 M5                 51.066    36.558
   _07879_                         6  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     59.804    45.948
   _08379_                         2  M1 V1 M2                                    0.648     0.000
   _08380_                         2  M1 V1 M2                                    0.918     0.000
   _08385_                         2  M1 V1 M2                                    0.270     0.000
   masked_flag_clear_high          3  M1 V1 M2 V2 M3                              7.146         -
   masked_flag_clear_low           3  M1 V1 M2 V2 M3 V3 M4                        7.650         -
   masked_flag_event_write         2  M1 V1 M2 V2 M3                              0.846         -
   masked_flag_flagged             2  M1 V1 M2 V2 M3                              7.290         -
   masked_flag_keep                2  M1 V1 M2 V2 M3 V3 M4                        9.180         -
   masked_flag_masked              3  M1 V1 M2 V2 M3 V3 M4 V4 M5                 11.019         -
   masked_flag_masked_d            2  M1 V1 M2 V2 M3                              1.458         -
   masked_flag_masked_next         2  M1 V1 M2 V2 M3 V3 M4                       11.232         -
   masked_flag_masked_read_n       2  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7    110.784         -
   masked_flag_masked_ready        2  M1 V1 M2 V2 M3                              7.533         -
   masked_flag_masked_set          2  M1 V1 M2 V2 M3 V3 M4                        8.190         -
   masked_flag_pair_0              2  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6           43.242         -
   masked_flag_pair_1              2  M1 V1 M2                                    0.162         -
   masked_flag_pair_2              3  M1 V1 M2 V2 M3                              0.900         -
   masked_flag_pair_3              3  M1 V1 M2 V2 M3 V3 M4 V4 M5                 31.242         -
   masked_flag_read_bit_6          2  M1 V1 M2 V2 M3 V3 M4                       18.618         -
   masked_flag_status_selected     2  M1 V1 M2 V2 M3                              0.216         -
   masked_flag_written_channel     2  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7     79.121         -
   masked_flag_written_south       2  M1 V1 M2 V2 M3 V3 M4 V4 M5                 65.298         -
   spare_12_low                   25  M1 V1 M2 V2 M3                              5.544     6.002
   spare_13_flop_0_qn              4  M1 V1 M2 V2 M3 V3 M4 V4 M5                 30.498     0.486
   spare_13_low                   16  M1 V1 M2 V2 M3                              3.582     6.138
   spare_14_flop_1_qn              3  M1 V1 M2 V2 M3 V3 M4                        3.219     0.576
   spare_14_low                   13  M1 V1 M2 V2 M3                              4.464     8.406
   spare_16_low                   28  M1 V1 M2 V2 M3                              5.634     5.994
   spare_1_low                    27  M1 V1 M2 V2 M3                              5.418     5.562
   spare_24_low                   25  M1 V1 M2 V2 M3                              4.734     5.580
   spare_25_low                   21  M1 V1 M2 V2 M3                              7.786     9.370
   spare_34_low                   28  M1 V1 M2 V2 M3                              5.922     6.174
   spare_36_flop_0_qn              3  M1 V1 M2 V2 M3 V3 M4 V4 M5                 70.578     9.492
   spare_36_low                   24  M1 V1 M2 V2 M3                              5.400     6.858
   total                                                                       1354.836   637.998

Equivalence
-----------

The final netlist's first proof against the patched RTL ended without an answer: no relation was found between the
registers, since the reference's new registers may power up in any state. With both designs started from ``rst_n``
held low for four cycles, the depth at which the reset reaches every register, it is equivalent (23 s). With one or
two cycles it ended without an answer within its budget. Against release 1.2's RTL it is not equivalent, as it must
be (210 s).

Other findings
--------------

- The final session reads a DEF, which carries no dont_touch flag, and the spare check failed on 829 spares and tie
  nets that had lost it. The change session now lists every dont_touch instance and net, and the final session sets
  them again.
- The routed-layout check reads the router's violation report and the scan check the placement log's stitch
  summary, which a metal-only tree lacks. The stage writes the base's and its own router reports into the tree and
  copies the base's placement log, since the chains keep their order.
- In the scratch session a held clock net is a special net, so its rule of double spacing no longer applies to the
  new wires beside it. Sign-off's DRC judges the layout by the deck's rules alone, and the stage does not count new
  wires closer than the clock rule's spacing to a clock wire. This is listed as a weakness of the stage.

Not checked by the stage: the new wires' spacing to held clock wires under the clock rule, and whether a V1 via
lands on a pin, which the router's own checks cover.
