Run 26: first layout of the low-power version, and two trials
=============================================================

Release 1.3 was laid out anew from its RTL copy (release 1.1's RTL with
``lowpower/01-rtl.patch``) on commit ``21293a6``, with the grade's lessons in
``flow/settings_lp.tcl`` and ``flow/settings_back_lp.tcl``: repair timed by
the cell tables alone, as sign-off times, with a setup margin of 15 ps for
the routed parasitics; a buffer at every port; the M5 track inside each bank
pin column blocked; release 1.1's pins copied at the floorplan. The SLVT
share after placement is capped at 8%, and repair may take SLVT cells and
give back those with most slack down to that share. Every other setting is
release 1.1's.

::

    make lp-signoff-command        # synthesis to GDS, views, then signoff run -j 8

Synthesis to GDS took about 2 minutes with 8 threads, and the sign-off run 15
minutes. It ended ``SIGNOFF FAIL burrow_rhe_lp: 29 passed; failed: record``,
the record row being written only by a recorded run (run 28). Every other
check passed, the power goal among them:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    slack setup/func/SS pass 0.039237 ns, u_warp.u_recip_d.stage[2].pass.divisor_q[1]$_DFF_P_/QN
          to u_warp.u_recip_d.stage[3].pass.remainder_q[15]$_DFF_P_/D
    slack hold/func/FF pass 0.005467 ns, scan_in[4] to u_census.g_buffer[2].g_pair[4].values[7]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk pass 0.018014 ns (at most 0.04705), mean 0.2145
    goals power_mw pass 39.772 (at most 40.5)
    ir drop/VDD pass 0.72929 % (at most 3), drop/VSS pass 0.67886 % (at most 3)

Power by group
--------------

Both columns come from the sign-off command's power run at TT on the
workload run of release 1.1's testbench at 941 ps, release 1.1 from its
configuration ``burrow_rhe_eco`` (the run behind its recorded 47.35 mW):

======================  ===========  ===========  =========
Group, mW               Release 1.1  Release 1.3  Change
======================  ===========  ===========  =========
``macro_power_mw``      29.22        21.92        -7.30
``clock_power_mw``      5.24         5.08         -0.16
``sequential_power_mw`` 9.18         9.34         +0.15
``combinational_power`` 3.70         3.43         -0.27
``power_mw``            47.35        39.77        -7.57
``leakage_power_mw``    1.06         1.07         +0.01
======================  ===========  ===========  =========

Leakage is part of the groups above. The banks' group fell by 7.30 mW,
against the 7.36 mW that run 25 derived from the read pulses. The registers'
group rose with the 80 flops of the reuse logic (each bank's held address,
flag, read enable and reset copy: 10,482 flops against 10,402). The
logic and clock groups fell with the smaller netlist: cell area 7,063 um2
against 7,297 um2 (sign-off's figure, -3.2%), wire 243,907 um against
249,308 um.

Hold cells and SLVT
-------------------

``make lp-hold-report`` counts the hold cells by the class of the endpoints
they pad; release 1.1 kept release 1.0's:

=================  ===========  ===========
Class              Release 1.1  Release 1.3
=================  ===========  ===========
bank address       81           0
bank data          146          0
bank enable        15           2
mixed              4            0
register data      326          275
scan input         141          40
total              713          317
=================  ===========  ===========

The banks are clocked 14 to 18 ps at FF ahead of the registers that launch
their inputs, which meets their hold without cells (worst bank input +15.2
ps at FF). SLVT cells make up 6.1% of the routed netlist (2,447 of 39,821),
below the 8% cap: repair chose them, and the cap did not bind. By the kit's
Liberty they leak 28.7 of 47.6 uW at TT (``make lp-leakage``); the banks'
Liberty leakage makes up the rest of the 1.07 mW. The placed utilization is
52.54% (``make lp-check-floorplan``), within 52% to 54%.

Trials
------

Three changes were tried on the same RTL, each in a folder of its own
(``make lp-gds LP_ROOT=build/lp_tN`` with trial settings files) and judged
at global route and by the sign-off command's power run alone
(``signoff run signoff/burrow_rhe_lp.toml -D lp=build/lp_t1 --only power``).

=========================  ===========  ============  ============  ============
Figure                     Run 26       T1: leaves    T2: SLVT      T3: SLVT 2%,
                                        of 32         share 3%      no SLVT in
                                        registers                   repair
=========================  ===========  ============  ============  ============
Clock buffers              503          430           503           510
Skew at CTS, ps            17.0         20.8          -             17.9
Setup at CTS, SS, ps       +26.7        +25.1         -68.7         +30.0
Setup, final, SS, ps       +33.1        +34.1         not routed    +35.8
Hold, final, FF, ps        +5.5         +4.5          -             +4.9
Hold cells                 317          306           -             442
Cell area, um2             7,150        7,147         -             7,243
SLVT share                 6.1%         7.1%          3.0%          0.7%
Cell leakage, TT, uW       47.6         -             -             26.5
``clock_power_mw``         5.08         4.96          -             5.06
``power_mw``               39.77        39.69         -             39.78
=========================  ===========  ============  ============  ============

Setup, hold and area are the router's final figures read by the cell tables
alone, and the power is the sign-off command's.

T1 gave the tree's leaves 32 registers and a 50 um diameter in place of 24
and 40, to cut the clock network. It saved 73 clock buffers and 0.12 mW in
the clock group, 0.09 mW in all, but the later, wider tree made setup repair
take 358 more SLVT cells and left 1 ps less hold at FF.

T2 gave back SLVT cells down to 3% after a repair that had them at hand. The
swap cost 95 ps at the tree, because the cells that synthesis mapped to SLVT
sit on the critical paths of the reciprocal units, and the later repairs,
with SLVT cells again at hand, did not win it back.

T3 cut the share to 2% before the placement's repair and kept SLVT cells out
of every repair, as release 1.1's flow did, so that repair sized LVT cells
up instead. It closed with 0.7% SLVT and leaked 21 uW less at TT, but took
1.3% more cell area and 125 more hold cells, for the same total power within
0.01 mW. 941 ps therefore needs no SLVT to speak of, only area: the share is
a choice between SLVT cells and larger LVT cells, and on this workload both
cost the same power.

Run 26's layout was kept as the release candidate: it meets the power goal
with 0.73 mW to spare and has the least cell area and the fewest hold cells
of the four. The trial folders were not signed off whole.

Not checked in this run
-----------------------

The level's own testbench was not yet part of the configuration, so the
bench, coverage and mutant checks ran release 1.1's bench alone: 28 of 30
mutants and 16 of 20 control mutants caught. Three of the survivors lie in
the reuse logic (a write clear stuck off, and the hold flag and address
loaded on the wrong condition), which the locked bench cannot see, as the
design review's P1 expects.
