Run 06: whole sign-off at RTL freeze
====================================

The outline was frozen (core 194.130 x 86.400 um), the flow was run again
from synthesis to GDS and views (``make final gds views``, 4 minutes), and the
sign-off command ran every check (commit ``2c4a8d8``, ``signoff run
signoff/burrow_rhe.toml -j 8 --record``, 19 minutes). The frozen core equals
the one sized from the netlist, and every stage gave the same figures as in
runs 04 and 05, so ``signoff.csv`` did not change. The verdict::

   SIGNOFF PASS burrow_rhe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

==============================  ===================================
Figure                          Value
==============================  ===================================
Setup slack, func               +98.4 ps SS, +232.6 ps TT, +297.5 ps FF
Setup slack, shift, SS          +898.4 ps
Hold slack, func                +29.5 ps SS, +19.1 ps TT, +9.5 ps FF
Clock skew, latency, slew       30.0 ps, 222 ps at SS, 32 ps
Static IR drop                  0.83% VDD, 0.97% VSS
Power on the workload, TT       47.3 mW, of which the banks 29.7 mW
Placed cells                    42,397 without taps, 34,146 synthesized
Utilization after routing       55.7%
DRC, LVS                        pass (no error class beyond a stock block's)
Mutants                         29 of 30, and 17 of 20 in control logic
Coverage                        100% of lines and branches
Throughput                      1001 points per 1000 cycles
==============================  ===================================

The project's own checks (``make signoff-checks``) on the final netlist:

* equivalence with the RTL: equivalent, in 32 s;
* scan shift: 10 chains of 1,002 and 1,003 flops, every bit of a walking one,
  a walking zero and random bits out as sent; both broken copies failed;
* four-state reset check: passes on the final netlist, fails on the broken
  copy;
* floorplan and scan targets: every check passes;
* SLVT share: 1.4% of the cells (the same script failed a limit of 1%);
* workload at half-ranges 2 and 4: both pass;
* latency from the completing beat: 41 to 297 cycles, against at most 17,
  constant. This check fails, as it must, and the target stands in
  ``signoff/pending``.

The scan trace first failed on the final netlist, because it allowed no plain
flop, while the layout keeps the synchroniser's first stage out of every chain
on purpose. The trace now names that one flop as plain and still fails on any
other.

What is open: the latency target, which no design can meet at one point per
cycle (specification, section Throughput and schedule). The bank's timing is
an estimate, since its Liberty view is typical only.
