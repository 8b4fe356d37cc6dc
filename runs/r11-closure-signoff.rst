Run 11: whole sign-off of the closed layout
===========================================

The layout of commit ``672ab04`` (bank pins between M5 tracks, scan chains
ordered by clock arrival, the banks' gates one level higher and a hold margin
of -0.5 ps, run 10) was built with ``make gds views`` and judged by the whole
sign-off command (``signoff run signoff/burrow_rhe.toml -j 8 --record``, 21
minutes), which wrote ``signoff.csv``::

   PASS  slack        36 of 36 items passed, 157 s
   PASS  clocks       10 of 10 items passed, 624 s
   PASS  ir           2 of 2 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 715 s
   SIGNOFF PASS burrow_rhe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

With 8 threads the detailed router took 9 minutes, against under 2 minutes
with 4 threads on the same placement in run 10. It spent most of that time on
10 to 18 markers at the pins of banks 4 and 7, on five nets that each reach
both banks, before it cleared them. Sign-off read the same worst slack on
both routes (+89.089 ps setup at SS, +8.363 ps hold at FF).

==============================  ====================================  ====================================
Figure                          Run 08                                Run 11
==============================  ====================================  ====================================
Setup slack, func               +79.7 SS, +250.6 TT, +310.2 FF ps     +89.1 SS, +253.2 TT, +313.3 FF ps
Setup slack, shift, SS          +875.5 ps                             +875.9 ps
Hold slack, func                +34.1 SS, +20.2 TT, +10.4 FF ps       +28.7 SS, +18.7 TT, +8.4 FF ps
Clock at the port registers     208 ps mean, 10.4 ps skew (SS)        217 ps mean, 24.6 ps skew (SS)
Static IR drop                  0.59% VDD, 0.76% VSS                  0.54% VDD, 0.54% VSS
Power on the workload, TT       47.06 mW, banks 29.2 mW               47.31 mW, banks 29.2 mW
Cells, routed, fill aside       47,357                                45,312
Cell area (sign-off)            7,370.8 um2                           7,285.9 um2
Wire length                     238,393 um                            248,506 um
Hold cells                      3,564                                 713
Router markers                  0 (strip beside the pins blocked)     0 (no blockage)
Mutants                         28 of 30, 16 of 20 control            29 of 30, 17 of 20 control
Coverage                        100%                                  100%
==============================  ====================================  ====================================

The port registers' skew at SS rose from 10.4 to 24.6 ps, against a limit of
47 ps (5% of the period); the latest is ``u_back.u_filter.census[24]``. The
wire grew by 4%, most likely on the scan links, which now join flops of one
clock net after another rather than neighbours (not measured by net). The four surviving mutants
are the ones that ``tb/README.rst`` explains.

The project's checks were not run on this layout in this run; they run in
``make signoff`` from a clean clone (run 13).
