Sign-off of cluster_tile
========================

The whole sign-off of the routed tile passed. We ran ``signoff run signoff/cluster_tile.toml -j 4 --record`` on
2026-12-24, from the RTL of commit ``d7de3d7`` and the layout of ``make final-cluster_tile`` with the stages of
commit ``135d0f4`` (73,341 synthesized cells). The verdict was SIGNOFF PASS with 27 checks passed. Frozen, antenna,
rebuilt, levels, goals, faults and record were not applicable. The run took about 55 minutes, beside other runs,
and wrote its figures to runs/signoff.csv.

Static IR drop
--------------

The first whole run, on the layout of commit ``f591ef5``, failed one check::

   fail drop/VDD: 1.1024 % (at most 1), 7.72 mV at clkbuf_0_clk (152.604, 152.55)
   fail drop/VSS: 2.3581 % (at most 1), 16.5 mV at sram_clkbuf3668 (12.636, 146.88)

The tile is fed over its M6 pins only. The M5 straps were laid from the core's west edge on a 10.8 um pitch, so the
first VSS strap east of the SRAM column stood 9 um from the rows' west ends, and the last VDD strap 8.4 um from their
east ends. The SRAMs' clock buffers sit at the west ends and the clock root at the north-east corner, and both drew
their current along the M1 and M2 rails. A map of the drop in 10 um squares showed 2 to 5 mV everywhere else.

The tile's M5 pattern now starts with a VSS strap just east of the SRAM column's halo. A first trial with only that
change read 0.60% on VSS and 1.51% on VDD, now at the same SRAM clock buffers, whose nearest VDD strap was 5 um
away. A VDD strap beside the first VSS strap, and another beside the last one at the east edge, completed the fix.

============================ ================= ================= =================
Figure                       before            VSS strap first   both rails
============================ ================= ================= =================
drop on VDD                  1.10%             1.51%             0.74%
drop on VSS                  2.36%             0.60%             0.60%
worst place                  SRAM clock buffer SRAM clock buffer clock buffers, north edge
router violations            0                 0                 0
flow's final setup, SS       +3.3 ps           +1.4 ps           +7.0 ps
============================ ================= ================= =================

The two trials ran ``--only ir``. The last column is the whole run.

Lines from the report
---------------------

::

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.011431 ns, xchg_phi_data_in[270] to u_exchange.in_phi_data[270]$_DFF_P_/D
         hold/shift/FF  0.000715 ns (worst hold)
   PASS  clocks       10 of 10 items passed; port skew 6.8 ps at SS against 34.65, clock slew 28.0 ps at TT
   PASS  ir           drop/VDD 0.74414 % (at most 1), 5.21 mV at clkbuf_6_10__f_clk (34.02, 151.47)
                      drop/VSS 0.59986 % (at most 1), 4.2 mV at clkbuf_leaf_106_clk (28.836, 151.2)
   PASS  coverage     lines 99.686 % (634 of 636), branches 99.419 % (171 of 172)
   PASS  mutants      28 of 30 caught over all modules, 19 of 20 in control logic
   PASS  drc          ran 258 rules; 0 violations, 25,344 markers in rules that stock blocks break too
   PASS  lvs          7 of 7 items passed
   PASS  power        84.12 mW on the run case=workload, mode func, corner TT

=========================== ==============
Figure                      value
=========================== ==============
synthesized cells           73,341
die                         24,313 um2 (155.79 x 156.06 um)
cell area                   14,151 um2, 66.8% of the core with taps and SRAMs
setup slack                 +11.4 ps (func, SS)
hold slack, worst           +0.7 ps (shift, FF)
clock latency, SS           221 ps mean, skew 12.4 ps
power (TT, workload)        84.1 mW, 43.6 mW of it in the SRAMs
static IR drop              0.74% VDD, 0.60% VSS (limit 1%)
=========================== ==============

Not judged
----------

The SRAMs have a typical view only, so every figure that rests on them is an estimate, and their power is what their
Liberty states. The drc deck ran on 52 of the die's 256 windows of 10 um, as sign-off draws them. The shift-mode hold
of +0.7 ps at FF is from ``scan_in[29]`` to a scan flop's SI, with the partition's own input budget of 0 ps. Flat
timing of both levels reads +26.3 ps on the top-to-partition paths at FF in shift (``make check-flat-timing``).
