Run 28: sign-off of the low-power version
=========================================

The whole sign-off command ran on the level's configuration, now with the
level's own testbench as an extra bench and its bank model, with run 26's
layout (unchanged), on commit ``3227b31``, with 8 threads and ``--record``:

::

    signoff run signoff/burrow_rhe_lp.toml -j 8 --record

It took 14 minutes and ended ``SIGNOFF PASS burrow_rhe_lp: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``. Excerpts:

::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       66 figures were written to runs/signoff.csv, not compared
    slack setup/func/SS pass 0.039237 ns (at least 0), u_warp.u_recip_d.stage[2].pass.divisor_q[1]$_DFF_P_/QN
          to u_warp.u_recip_d.stage[3].pass.remainder_q[15]$_DFF_P_/D
    slack hold/func/FF pass 0.005467 ns (at least 0), scan_in[4] to u_census.g_buffer[2].g_pair[4].values[7]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk pass 0.018014 ns (at most 0.04705), mean 0.2145; 0 of 190 port registers over
    clocks slew/func/TT pass 28.836 ps (at most 60)
    frozen ports pass 0 changes / pins pass 0 changes / pin_order pass 0 changes / outline pass 0 changes
    power total pass 39.77 mW on the run test=workload,case_dir=cases, mode func, corner TT
    goals power_mw pass 39.772 (at most 40.5)
    drop/VDD pass 0.72929 % (at most 3), drop/VSS pass 0.67886 % (at most 3)
    mutants all pass 96.667 % (at least 85), 29 of 30 caught
    mutants control pass 90 % (at least 70), 18 of 20 caught

The run's own timing report (``timing/func/SS/sta.tsv``) gives the port
classes at SS: ``res_ready`` +205.3 ps (to ``res_fields[0]``), the inputs
+223.4 ps (``prev_data[0]``), the outputs +167.4 ps (``prev_ready``), and the
bank inputs +381.1 ps (a write gate's enable).

======================================  ===============  ===============
Figure                                  Release 1.1      Release 1.3
                                        (run 14)         (run 28)
======================================  ===============  ===============
Setup, func, SS                         +89.2 ps         +39.2 ps
Setup, shift, SS                        +875.9 ps        +875.8 ps
Hold, FF                                +8.4 ps          +5.5 ps
Hold, SS                                +28.7 ps         +22.1 ps
Clock arrival at port registers, SS     217 ps           214.5 ps
Port register skew, SS                  24.6 ps          18.0 ps
Power, TT, workload                     47.35 mW         39.77 mW
Static drop, VDD                        0.54%            0.73%
Cell area                               7,296.8 um2      7,063.0 um2
Wire length                             249,308 um       243,907 um
Mutants, all and control                29/30, 17/20     29/30, 18/20
======================================  ===============  ===============

The mutant draw picks three mutants in the reuse logic, which the level's
testbench catches (run 27); with the design's own bench alone, which is what
counts at a release, the figures are 28 of 30 and 16 of 20, still above the
bars of 85% and 70%. The survivors are release 1.1's own: 24 (the warp's
gradient), 94 (the output buffer's read index) and 108 (a census clock
gate's enable). The drop is higher than release 1.1's although the power is
lower. Its worst point is a leaf clock buffer near the middle of the block
(``clkbuf_leaf_12_core_clk`` at 114.1, 75.9 um); the cause was not analysed.

Project checks on the same layout
---------------------------------

=================================  ======  ===============================================
Check                              Result  Figure
=================================  ======  ===============================================
``make lp-equiv-final``            pass    the routed netlist equal to the level's RTL,
                                           exit 0
``make lp-final-scan-shift``       pass    4,261 bits through each of 10 chains; chains 0
                                           to 8 hold 1,048 flops and pass the data as it
                                           is, chain 9 holds 1,049 and inverts it (with
                                           the repaired check of run 29)
``make lp-final-fourstate``        pass    2,285 results compared from an all-X start
``make lp-check-floorplan``        pass    every item, utilization 52.54%
``make lp-final-slvt``             pass    6.1% SLVT (limit 28%, the level's cap 8%)
``make lp-pins``                   pass    the pin table holds release 1.1's pins
``make lp-hold-report``            report  317 hold cells (run 26 gives the classes)
``make lp-leakage``                report  47.6 uW at TT, 60.2% of it in SLVT cells
``make handoff``                   pass    views read back, LEF as release 1.1's,
                                           hand-off timing within 0.1 ps, Liberty 102
                                           of 102 edges within 2 ps
=================================  ======  ===============================================
