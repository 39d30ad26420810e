Sign-off of cluster_merger
==========================

We ran the whole sign-off on the routed merger with ``signoff run signoff/cluster_merger.toml -j 4 --record``, on
2026-12-24, from the RTL of commit ``d7de3d7`` and the layout of ``make final-cluster_merger`` (netlist sha256
43b7e20fd54d, routed with the stages of commit ``f591ef5``). The verdict was SIGNOFF PASS, with 27 checks passed and
frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, goals, faults and record not applicable. The run wrote
runs/signoff.csv.

The same layout, rebuilt with the stages of commit ``135d0f4`` (the GDS now written without timestamps), was run
whole again on 2026-12-24 and gave SIGNOFF PASS with the same figures, so the top's run can read a verdict on the
GDS that it merges.

A first whole run of the same layout failed one check, which the second run passed after the reason was written:

::

   fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": cfg_event[2], ...

The merger needs only the event number modulo 4, which selects its window-table copy, so the top's event bus has six
bits that the merger does not read. They are listed under ``[[allow]]`` with that reason.

Lines from the report:

::

   mutants      all: 100 % (at least 85), 30 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
   coverage     lines: 100 % (at least 90), 284 of 284 covered; branches: 100 % (at least 90), 98 of 98 covered
   rtl          outputs: 98 of 98 outputs proved equal to the RTL; registers: 11883 of 11883 registers' next states
   slack        setup/func/SS: 0.024446 ns (at least 0), cluster_phi[5] to cluster_phi_q[5]$_DFF_P_/D
   slack        hold (worst, shift/FF): 0.006407 ns
   clocks       port_skew/func/SS/clk: 0.0083222 ns (at most 0.03465); slew/func/TT: 27.847 ps (at most 60)
   ir           drop/VDD: 0.577 % (at most 1); drop/VSS: 0.50429 % (at most 1)
   power        total: 19.44 mW on the run case=workload, mode func, corner TT
   routing      opens: 0 of 38970 signal nets open; rules: 0 violations
   drc          deck: ran 258 rules (12515 markers lie in 9 rules that stock blocks break too, and are not judged)
   lvs          pass

=========================== ==============
Figure                      value
=========================== ==============
synthesized cells           32,459
die                         268.81 x 50.76 um
utilization                 59.6%
setup slack, func SS        +24.4 ps
hold slack, worst           +6.4 ps (shift, FF)
clock latency, SS           153.5 ps
clock skew                  17.6 ps
power (TT, workload)        19.44 mW
static IR drop              0.58% VDD, 0.50% VSS
=========================== ==============

The SRAM has a typical view only, so every figure that rests on it (its clock-to-output and setup, its power) is an
estimate. The IR drop is the merger's own, fed at its M6 pins; the top's drop adds to it.
