Layout runs
===========

Every layout run of the three levels, in order. Timing is at SS with the functional constraints, scan flops in and
ideal clocks. Slack is given after placement and after the first global route (placed / routed), hold after
placement. Overflow counts the gcell edges over their adjusted capacity and the tracks by which they exceed it,
unless given in gcells. No run has reached detailed routing, so there is no DRC count. The netlist is given by the
first 12 digits of its sha256. A dash marks a figure that the run did not give or that was not recorded.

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
===== ==================== ============ ================================ ============ ================= ================== ========== ============= ===== ==========================

Runs 9, 11 and 14 are the current layouts. Runs 12 to 14 used the abstracts of runs 9 and 11, and runs 3 to 6 those
of runs 1 and 2. For a partition the area is its die and the share of the core taken by cells, taps and SRAMs, and
for the top it is the die. The die of run 2 is derived from its core of 153.68 x 79.65 um.
