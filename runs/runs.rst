Layout runs
===========

Every layout run of the three levels, in order. Timing is at SS with the functional constraints and scan flops in.
Up to run 14 the clocks are ideal, slack is given after placement and after the first global route (placed /
routed), and hold after placement. From run 15 on the clock tree is built, slack is given after the global route
and on the final extracted layout (routed / final), hold at FF on the final layout, and DRC is the count that
detailed routing leaves. Overflow counts the gcell edges over their adjusted capacity and the tracks by which they
exceed it, unless given in gcells. The netlist is given by the first 12 digits of its sha256. A dash marks a figure
that the run did not give or that was not recorded.

===== ==================== ============ ================================ ============ ================= ================== ========== ============= ===== ==========================
Run   Level                Netlist      Change                           Stage        WNS (ps)          TNS (ps)           Hold (ps)  Overflow      DRC   Area
===== ==================== ============ ================================ ============ ================= ================== ========== ============= ===== ==========================
1     cluster_tile         56cfdaf68227 first layout, 56 chains          global route +17.4 / +7.8      0 / 0              \-         15, 16        \-    158.27 x 158.49 um, 63.9%
2     cluster_merger       ba3955139a6a first layout, 36 chains          global route +15.5 / +13.9     0 / 0              \-         none          \-    158.0 x 84.0 um, 57.4%
3     supercluster_builder 22050ddaa649 no feed fence                    global route -364.3 / -338.0   \-                 \-         8             \-    332.75 x 442.53 um
4     supercluster_builder 22050ddaa649 feed registers at the crossing   global route -359.7 / -419.6   \-                 \-         6,530 gcells  \-    332.75 x 442.53 um
5     supercluster_builder 22050ddaa649 feed registers between tile rows global route -361.1 / -382.9   -63,800 / -60,400  \-         4,217 gcells  \-    332.75 x 442.53 um
6     supercluster_builder 22050ddaa649 the same, scan untimed in func   global route -3.0 / -7.3       \-                 \-         4,336 gcells  \-    332.75 x 442.53 um
7     cluster_tile         a0e741c87f85 pins on the north edge           global route +4.7 / -69.3      0 / -6,040         \-         10, 10        \-    155.74 x 156.06 um, 64%
8     cluster_tile         a0e741c87f85 slew and load margins            global route +9.2 / -68.0      0 / -4,433         \-         11, 11        \-    155.74 x 156.06 um, 64%
9     cluster_tile         a0e741c87f85 nets over 32 loads split         global route +9.0 / -31.8      0 / -122           +19.9      16, 16        \-    155.74 x 156.06 um, 64%
10    cluster_merger       e56d0f9f6cb6 under both tiles, margins        global route +24.7 / +27.8     0 / 0              \-         1, 1          \-    267.73 x 50.76 um, 58%
11    cluster_merger       e56d0f9f6cb6 nets over 32 loads split         global route +22.1 / +24.4     0 / 0              +23.5      none          \-    267.73 x 50.76 um, 58%
12    supercluster_builder 4d184d23382b tile pins to the centre          global route -3.9 / +5.1       -13.6 / 0          \-         106, 106      \-    327.67 x 396.90 um
13    supercluster_builder 4d184d23382b 3 BUFx16f a scan wire            global route -105.2 / -106.4   -29,649 / -24,251  \-         124, 129      \-    327.67 x 396.90 um
14    supercluster_builder 4d184d23382b 2 BUFx12f a scan wire            global route +4.0 / +18.2      0 / 0              +2.2       115, 118      \-    327.67 x 396.90 um
15    cluster_tile         a0e741c87f85 tree, route and finish           final        -51.1 / +18.0     \- / 0             +5.8       11, 11        0     155.74 x 156.06 um, 66%
16    cluster_merger       e56d0f9f6cb6 tree, route and finish           final        +10.6 / +14.1     \- / 0             +7.4       none          0     267.73 x 50.76 um, 59%
17    cluster_tile         a0e741c87f85 layer reserve 0.10 to 0.20       final        -38.5 / +10.4     \- / 0             +7.6       none          0     155.74 x 156.06 um, 66%
18    cluster_tile         a0e741c87f85 port buffers, shift hold budget  final        -34.6 / -0.4      \- / -0.4          +8.8       none          0     155.74 x 156.06 um, 67%
19    cluster_tile         a0e741c87f85 25 ps setup margin               final        -18.3 / +11.6     \- / 0             +7.6       none          0     155.74 x 156.06 um, 67%
20    cluster_merger       e56d0f9f6cb6 the same three changes           final        +5.5 / +3.2       \- / 0             +8.8       none          0     267.73 x 50.76 um, 60%
21    supercluster_builder 4d184d23382b routed views of runs 17 and 16   final        -102.6 / -16.7    \- / -308.6        +3.1       none          324   327.67 x 396.90 um
22    supercluster_builder 4d184d23382b grid cut back at tile pins       final        -153.9 / -91.4    \- / -21,062       +14.7      none          0     327.67 x 396.90 um
23    cluster_tile         5bf007d57486 delay cells for hold alone       final        -2.7 / +5.6       \- / 0             +12.2      none          0     155.79 x 156.06 um, 67%
24    cluster_merger       43b7e20fd54d delay cells for hold alone       final        +0.2 / +17.5      \- / 0             +11.1      none          0     268.81 x 50.76 um, 60%
25    cluster_tile         a65eb08c9393 the same on a new netlist        final        -25.0 / +3.3      \- / 0             +10.4      none          0     155.79 x 156.06 um, 67%
26    cluster_merger       43b7e20fd54d placed again on the tile's width final        -1.8 / +28.9      \- / 0             +11.4      none          0     268.81 x 50.76 um, 60%
27    supercluster_builder 4d184d23382b partition clocks balanced        final        -82.8 / -4.6      \- / -18.6         +16.0      none          0     327.78 x 396.90 um
28    cluster_tile         a65eb08c9393 M5 pattern from the SRAM halo    final        \- / +1.4         \- / 0             +12.5      none          0     155.79 x 156.06 um, 67%
29    cluster_tile         a65eb08c9393 VDD straps at both row ends      final        -2.4 / +7.0       \- / 0             +11.8      none          0     155.79 x 156.06 um, 67%
30    supercluster_builder 584363a6d814 scan inputs' setup out of func   final        -19.1 / +44.8     \- / 0             +14.7      none          0     327.78 x 396.90 um
31    supercluster_builder 584363a6d814 dense M8 and M9, M7 on 5.4 um    final        -4.4 / +40.8      \- / 0             +14.8      none          0     327.78 x 396.90 um
32    all three            \-           new budgets, 80 ps clock slew    final        \-                \-                 \-         \-            \-    \-
33    all three            8aa71a400cf9 cluster feed budgets split       final        \- / -1.1         \- / -1.1          -4.3       none          0     as runs 29, 26, 31
34    all three            8aa71a400cf9 hold mend stage, merger 0.440    final        \-                \-                 \-         none          0     as runs 29, 26, 31
35    all three            8aa71a400cf9 top repair aimed at the shares   final        \- / +15.2        \- / 0             +10.3      none          0     as runs 29, 26, 31
36    all three            8aa71a400cf9 tree aimed at 37.5 ps leaves     final        \- / +18.6        \- / 0             +10.0      none          0     as runs 29, 26, 31
37    supercluster_builder \-           flop at the tile registers       eco          \- / -715.0       \- / -223,759      +14.1      none          0     327.78 x 396.90 um
38    supercluster_builder \-           chain link near, repair          eco          \- / +26.1        \- / 0             +14.1      none          0     327.78 x 396.90 um
39    supercluster_builder \-           stronger mask drivers            eco          \- / -16.0        \-                 \-         none          0     327.78 x 396.90 um
40    supercluster_builder \-           flop by the decoder              eco          \- / +29.9        \- / 0             +14.1      none          0     327.78 x 396.90 um
41    supercluster_builder \-           no setup repair                  eco          \- / -196.1       \-                 +14.1      none          0     327.78 x 396.90 um
42    supercluster_builder \-           setup margin 50 ps               eco          \- / +41.8        \- / 0             +14.1      none          0     327.78 x 396.90 um
43    supercluster_builder \-           no down-sizing, no cell moves    eco          \- / +45.1        \- / 0             +14.1      none          0     327.78 x 396.90 um
44    all three            8aa71a400cf9 spare islands, revision ties     final        \-                \-                 \-         none          0     as run 36
45    supercluster_builder b4658bd6c4c7 ties kept, islands on free rows  final        \- / +59.8        \- / 0             +13.2      none          0     327.78 x 396.90 um
46    all three            8aa71a400cf9 finer partition islands, FF      final        \- / +20.3        \- / 0             +9.4       none          0     as run 36
                                        share mend
47    supercluster_builder \-           flag at the mask's next value    metal-only   \- / -277.7       \-                 +13.2      none          0     327.78 x 396.90 um
48    supercluster_builder \-           set condition registered         metal-only   \-                \-                 \-         none          \-    327.78 x 396.90 um
49    supercluster_builder \-           island kinds per function        metal-only   \- / +43.8        \- / 0             +13.2      none          0     327.78 x 396.90 um
50    supercluster_builder \-           flag's gates nearest first       metal-only   \- / +60.6        \- / 0             +13.2      none          0     327.78 x 396.90 um
51    supercluster_builder b5010d373e79 release 1.4: flag in RTL, clock  final        -12.4 / +40.1     \- / 0             +15.2      2, 2          0     327.78 x 396.90 um
                                        range M6-M7, root buffer
52    supercluster_builder b5010d373e79 scan enable buffer at each         final        -1.2 / +58.4      \- / 0             +12.5      1, 1          0     327.78 x 396.90 um
                                        partition pin
===== ==================== ============ ================================ ============ ================= ================== ========== ============= ===== ==========================

Runs 51 and 52 are release 1.4's top on release 1.2's partitions (runs/release_1.4_layout.rst), and run 52 is the release's layout. Runs 47 to 50 are the metal-only stage of release 1.3 on release 1.2's rebuilt top (runs/release_1_3_stage.rst); their
slack is the stage's own on its extracted layout, hold at FF, and run 48 stopped in routing. Runs 44 to 46 are the
layouts of release 1.2 (runs/release_1.2_layout.rst): Netlist is the tile's, and slack and
hold are the worst level's. Runs 37 to 43 are the trials of the masked-tower ECO on release 1.0's routed top (runs/eco_tower_mask.rst); their
slack is on the ECO's extracted layout and their hold at FF. Runs 29, 26 and 31 are the layouts of commit ``1f62c3f``. Run 36 is the trial of the clock trees' leaf aim of 37.5 ps
with the merger's 25 ps hold assumption on ``cfg_`` and ``rst_n`` (commit ``b0bbab7``); its final DEFs are byte for byte
those of make signoff run 3 (runs/signoff_release.rst). Runs 32 to 35 are trials of the budget and slew changes in a build
folder of their own (runs/budgets_and_clock_slew.rst); for them Netlist is the tile's, slack and hold are the worst level's, from the
routed check, and the record gives each level. The whole sign-off run of the committed scripts is runs/signoff_release.rst. Runs 12 to 14 used the abstracts of runs 9 and 11, and runs 3 to 6
those of runs 1 and 2. Runs 15 to 27 and 30 are described in the records of the clock tree and routing of each level, runs 28 and 29 in the tile's sign-off record, and run 31 in the top's. Between runs 30 and 31 the top's scan wire buffers were renamed, with the same timing. Run
21 read the routed views of runs 17 and 16, run 22 those of runs 19 and 20, run 27 those of runs 25 and 26, and runs 30 and 31 those of runs 29 and 26.
From run 23 on the hold margin is 10 ps in place of 5. For a partition the area is its die and the share of the core taken by cells, taps and SRAMs, and
for the top it is the die. The die of run 2 is derived from its core of 153.68 x 79.65 um.
