Run 08: the changes of the second plan review, on a new outline
===============================================================

The second plan review changed the packet format (one 21-beat packet per
frame, with a bad packet's frame processed by count), added a band column
offset per strip and row with the rule that a point needs its centre
candidate to match, and gave the reset a minimum pulse and a restart rule.
The RTL changed in commits ``0a101c2`` and ``1cf5502``, and the testbench and
cases with them.

Synthesis gave 36,843 cells, 2,697 more than at the first freeze, almost all
of them in the warp unit (the seven offset sums, the row product and the frame
column checks). On the first frozen core the design placed at 55.13%, outside
the starting utilization of 53% +-1::

   FAIL utilization: 55.13% of a 16773 um2 core, target 53% +-1

The outline was therefore derived again by the specification's formula from
the new netlist, which gives a core of 197.856 x 88.560 um and a die of
204.336 x 92.880 um (commit ``38e5060``). The design then placed at 52.77%
with +27.8 ps of setup slack, and the flow ran to GDS and views in about six
minutes (``make place``, then ``make gds views``). Routing ended with no
router DRC marker and no antenna violation.

The sign-off command ran every check on that layout (``signoff run
signoff/burrow_rhe.toml -j 8 --record``, 21 minutes)::

   PASS  slack        36 of 36 items passed, 323 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1229 s
   SIGNOFF PASS burrow_rhe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

==============================  ====================================  ====================================
Figure                          Run 06 (first outline)                Run 08
==============================  ====================================  ====================================
Setup slack, func               +98.4 SS, +232.6 TT, +297.5 FF ps     +79.7 SS, +250.6 TT, +310.2 FF ps
Setup slack, shift, SS          +898.4 ps                             +875.5 ps
Hold slack, func                +29.5 SS, +19.1 TT, +9.5 FF ps        +34.1 SS, +20.2 TT, +10.4 FF ps
``res_ready`` paths, SS         not read                              +131 ps (62 endpoints)
Port register skew, SS          30.0 ps                               10.4 ps
Static IR drop                  0.83% VDD, 0.97% VSS                  0.59% VDD, 0.76% VSS
Power on the workload, TT       47.3 mW, banks 29.7 mW                47.1 mW, banks 29.2 mW
Cells, synthesis                34,146                                36,843
Cells, routed, fill aside       45,329                                47,357
Utilization, placed / routed    53.08% / 55.7%                        52.77% / 55.4%
Mutants                         29 of 30, 17 of 20 control            28 of 30, 16 of 20 control
Coverage                        100%                                  100%
Throughput                      1001 points per 1000 cycles           1001 points per 1000 cycles
Latency from completing beat    41 to 297 cycles                      50 to 300 cycles
==============================  ====================================  ====================================

The worst setup path now runs inside the warp unit, from the strip step of
the row coefficient ``b(j)`` into its accumulator. The power figures count each
bank at its Liberty figure plus the specification's 1.5 mW; the bank figures
are estimates, because its Liberty view is typical only. The latency figures
moved because the workload case now carries the new packets and centre rule.

The project's own checks on the final netlist passed: scan shift through all
ten chains (1,039 and 1,040 flops), the four-state reset check, the floorplan
and scan targets, an SLVT share of 3.5%, and the workload at half-ranges 2 and
4. The broken scan copy failed, but its chain trace reported chain 4 as
forking rather than breaking, because the swapped wire now joins another
flop's net. The check took only the word "breaks" as the expected failure and
so stopped ``make signoff-checks``; it now accepts either (commit
``507abf4``). The latency check fails as it must while the target is open.

Two mutants survived that run 06 had caught: the warp pipeline's bubble
closing behind a stalled queue head (survivor 4) and the clear of the issue
unit's pending frame start (survivor 102). The old backpressure case delayed
some frames with filler packets, which the fixed packet no longer allows, so
no frame of the new case started on an idle pipeline or late. The testbench
takes over those pauses (see run 09).
