Run 35: the derivative's layout with the band count fix, signed off
===================================================================

With ``derivative/04-rtl-band-count.patch`` (run 34) the level was laid out
again from synthesis with the settings of run 32, unchanged, on the sources of
commit ``7cf6ee0``:

::

    make h2-gds h2-views                  # 2 minutes with 8 threads
    signoff run signoff/burrow_rhe_h2.toml -j 8 --record

The router's figures were setup +29.9 ps at SS and hold +4.2 ps at FF, with
no overflow after global routing and 0 markers after detailed routing. The
sign-off run ended:

::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS burrow_rhe_h2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.035902 ns, u_warp.u_recip_d.stage[10].quotient_q[13]$_DFF_P_/QN
          to u_warp.gradient_high[26]$_DFF_P_/D
    slack hold/func/FF pass 0.00661 ns, u_warp.side_delay[2].entry[15]$_DFF_P_/QN
          to u_warp.side_delay[8].entry[7]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk pass 0.010523 ns (at most 0.04705), mean 0.2041
    mutants all pass 29 of 30 caught; control pass 18 of 20 caught
    coverage lines pass 99.794 %, 970 of 972; branches pass 99.731 %, 371 of 372
    ir drop/VDD pass 0.54743 % (at most 3), drop/VSS pass 0.57714 % (at most 3)
    goals die_aspect 2.2 (2.195 to 2.205), bench_points_per_kcycle 1001

A first recorded run of the same layout also passed; its rows in
``runs/signoff.csv`` were lost from the working tree before they were
committed, so the run was made again with ``--record`` on the same files, and
its figures are the ones above and in the table.

The figures against release 1.3 (run 28) and the level's first layout (run
32):

============================  ===========  ===========  ===========
Figure                        Release 1.3  Run 32       Run 35
============================  ===========  ===========  ===========
Synthesised cells             36,785       34,840       35,062
Placed cells (sign-off)       39,821       37,765       37,757
Cell area, um2                7,063        6,767        6,785
Die, um                       204.3 x 92.9 194.8 x 88.6 194.8 x 88.6
Placed utilization            52.54%       52.61%       52.67%
Setup at SS, ps               +39.2        +39.5        +35.9
Hold at FF, ps                +5.5         +4.8         +6.6
Port register skew, ps        18.0         21.6         10.5
Clock slew at TT, ps          28.8         28.4         25.2
Hold cells                    317          347          243
SLVT share                    6.1%         7.8%         7.0%
Power at TT, mW               39.77        33.63        33.86
Drop VDD / VSS                0.73/0.68%   0.42/0.51%   0.55/0.58%
============================  ===========  ===========  ===========

Power by group at TT on the level's workload run, mW: banks 16.81, clock
network 4.99, registers 8.96, logic 3.10, with 0.81 of leakage among them
(release 1.3: 21.92, 5.08, 9.34, 3.43 and 1.07). Hold cells by the class of
the endpoints they pad (``make h2-hold-report``): register data 220, scan
inputs 22, bank enables 1 (release 1.3: 275, 40 and 2). The south banks are
clocked 13 to 16 ps at FF ahead of the registers that launch their inputs and
the north banks 6 to 9 ps.

Project checks on this layout, all passing:

==============================  ==================================================
Target                          Result
==============================  ==================================================
``make h2-outline``             the rule gives the frozen core at 53.45%
``make h2-check-floorplan``     every item, pin order against release 1.1's table
                                and the six banks' orientation and channels
                                included; utilization 52.67%
``make h2-equiv-final``         routed netlist equivalent to the level's RTL
``make h2-final-scan-shift``    chain 0 1,022 flops as it is, chains 1 to 9 1,023
                                inverted; both broken copies fail
``make h2-final-fourstate``     2,285 results from an all-X start, 0 errors
``make h2-final-slvt``          7.0%, within 28%
``make handoff                  views read back, hand-off timing within 0.15 ps,
HANDOFF_RELEASE=1.4``           Liberty 102 of 102 edges within 2 ps
==============================  ==================================================

Open: the latency target (``make h2-latency-figures``, run 33), listed in
``signoff/pending``; the paths through the banks rest on their single typical
view; reuse mutants 02 and 04 survive as at half-range 3 (run 33).
