Sign-off of cluster_tile
========================

We ran the whole sign-off on the routed tile with ``signoff run signoff/cluster_tile.toml -j 4 --record``, on
2026-12-24, from the RTL of commit ``d7de3d7`` and the layout of ``make final-cluster_tile`` with the stages of
commit ``f591ef5`` (73,341 synthesized cells). The verdict was SIGNOFF FAIL on one check, ir; 26 checks passed, and
frozen, antenna, rebuilt, levels, goals, faults and record were not applicable. The run took about 55 minutes and
wrote its figures to runs/signoff.csv.

::

   fail drop/VDD: 1.1024 % (at most 1), 7.72 mV at clkbuf_0_clk (152.604, 152.55)
   fail drop/VSS: 2.3581 % (at most 1), 16.5 mV at sram_clkbuf3668 (12.636, 146.88)

The worst VSS drop sits at the buffers that drive the SRAM clock pins, beside the SRAM column on the west edge, and
the worst VDD drop at the clock root at the north-east corner. The grid is fed only over the tile's M6 pins, and the
SRAM column leaves the west strip with few M6 straps. The fix belongs in the tile's power grid (more M5 and M6 straps
over and beside the SRAM column, and at the clock root) and has not been made yet. The miss stands in
signoff/pending.

Lines from the report that passed:

::

   slack        36 of 36 items passed; setup +8.6 ps (func SS), hold +1.6 ps (worst)
   clocks       10 of 10 items passed
   mutants      28 of 30 caught over all modules, 19 of 20 in control logic
   coverage     3 of 3 items passed
   routing      0 violations; drc 3 of 3 items passed; lvs passed
   power        83.5 mW on the workload at TT

=========================== ==============
Figure                      value
=========================== ==============
synthesized cells           73,341
die                         24,313 um2 (155.79 x 156.06 um)
cell area                   14,165 um2
setup slack                 +8.6 ps
hold slack, worst           +1.6 ps
power (TT, workload)        83.5 mW
static IR drop              1.10% VDD, 2.36% VSS (limit 1%)
=========================== ==============

The SRAMs have a typical view only, so every figure that rests on them is an estimate.
