Run 41: the spare-cell base, laid out and signed off
====================================================

Release 1.5 was laid out anew from release 1.3's RTL with release 1.3's
settings and scripts (``flow/settings_lp.tcl``, ``flow/settings_back_lp.tcl``)
and one step added after the first global placement: 40 spare islands of 16
cells on an 8 x 5 grid (``flow/spares.tcl``, called from the level's hooks).
The level's settings are ``flow/settings_spare.tcl`` and
``flow/settings_back_spare.tcl``.

::

    make spare-gds spare-views               # 2 to 3 minutes with 8 threads
    signoff run signoff/burrow_rhe_spare.toml -j 8 --record

Five layouts were made on the way, each from synthesis, judged by the
router's figures, the sign-off command's power run and the project's access
check (``make spare-access``):

==========================  ===============  ===========  ==========  ==========  ===========
Layout                      Output blockage  Spare flops  Router      Power, mW   Outputs
                            on M2            clocked by   markers                 shut in
==========================  ===============  ===========  ==========  ==========  ===========
T1                          every pin shape  tree builder 481         -           -
T2                          0.054 x 0.018 um tree builder 0           40.762      -
T3                          0.054 x 0.018 um ungated leaf 0           40.054      15
T4                          0.054 x 0.024 um ungated leaf 160         -           -
Run 41                      0.028 x 0.018 um ungated leaf 0           40.055      0
==========================  ===============  ===========  ==========  ==========  ===========

T1 blocked M2 over all shapes of every spare gate output. The islands' own tie
wires, which join inputs beside the outputs, then met the blockages in 481
end-of-line, corner and short markers that 64 passes of the router did not
clear. T2 blocked one access point an output, the M2 track nearest the middle
of the output's tallest M1 bar, over the bar's width and 0.018 um either way.
It routed clean, but with the spare flops on the clock root the tree builder
made 647 clock buffers against release 1.3's 503, and the clock group rose by
0.81 mW to a total of 40.762 mW, over the goal of 40.5 mW. From T3 on, the
spare flops' clock pins are taken off before the tree is built and hung on the
nearest ungated leaf after it, as the banks are hung: 501 clock buffers and
40.054 mW. The flops keep no ``dont_touch`` and stay on an ungated branch, but
the tree builder no longer lays branches to the islands, which the plan had
left to it. ``make spare-access`` then found 15 of the 480 outputs without a
free access point: the blockage was wider than a via landing and only as tall
as one, so the router kept its side spacing from it but came within the
0.020 um corner rule of the real landing. A blockage 0.024 um tall (T4) shut
the tie wires of NAND2 and AOI22 inputs out, with 160 markers. Run 41 blocks
exactly the landing of a VIA12, 0.028 x 0.018 um, so that the router keeps
from it every rule that a real landing needs: it routes clean and leaves 2
to 6 free access points on every output (median 4, 1,944 of 2,640 points).

The base routed without the blockages (``make spare-open-route``, settings
``flow/settings_back_spare_open.tcl``) also left every output at least one
free point (median 4), so the access check passes it and could not be seen
failing on it. ``make spare-access-broken`` shows the check failing on a copy
of run 41's DEF with wires of another net drawn over one output.

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS burrow_rhe_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.042426 ns, u_warp.u_recip_d.stage[10].quotient_q[12]$_DFF_P_/QN
          to u_warp.gradient_high[22]$_DFF_P_/D
    slack hold/func/FF pass 0.004459 ns, luma_data[15] to u_config.luma_word[15]$_DFF_P_/D
    clocks port_skew/func/SS/core_clk pass 0.03159 ns (at most 0.04705), mean 0.2167
    clocks slew/func/TT pass 34.865 ps (at most 60), spare_4_7_flop1/CLK
    goals power_mw pass 40.055 (at most 40.5)
    ir drop/VDD pass 0.69129 % (at most 3), drop/VSS pass 0.99829 % (at most 3)
    mutants all 29 of 30 caught; control 18 of 20 caught
    coverage lines 970 of 970, branches 371 of 371

Its figures are the level's rows in ``runs/signoff.csv``. The record check
had no row to compare with and was not applicable. The run before it, on T3's
layout, passed 29 checks with only the record check failing.

==============================  ===========  ===========
Figure                          Release 1.3  Release 1.5
                                (run 28)     (run 41)
==============================  ===========  ===========
Setup at SS, ps                 +39.2        +42.4
Hold at FF, ps                  +5.5         +4.5
Port register skew at SS, ps    18.0         31.6
Clock slew at TT, ps            28.8         34.9
Power at TT, mW                 39.77        40.06
Clock network, mW               5.08         5.22
Cell area, um2 (sign-off)       7,063        7,152
Placed utilization              52.54%       52.89%
SLVT share, routed              6.1%         6.7%
Static drop, VDD / VSS          0.73% / 0.68%  0.69% / 1.00%
==============================  ===========  ===========

The spares' own power, from the run's power of each instance
(``scripts/spare_power.py``), is 0.108 mW for the 80 flops (internal power of
their clock pins, since ``D`` is tied), 0.5 uW of leakage for the 560 gates
and ties, and about 0.02 mW that their clock pins add to the leaves. The rest
of the clock group's rise comes from the level's own tree.

Project checks
--------------

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``make spare-plan``                placed and routed DEFs: 40 islands of the planned 16 cells;
                                   every site within 19.6 um of an island; ties, open outputs,
                                   chains (lengths 1,056 to 1,057) and ungated clocks hold;
                                   77.6 um2, 1.08% of the standard cells
``make spare-plan-broken``         fails a copy without ``spare_0_0`` (count, cover, netlist)
``make spare-access``              2 to 6 free access points on each of 480 outputs
``make spare-access-broken``       fails a copy with ``spare_2_3_inv0/Y`` covered
``make spare-equiv-final``         equivalent to release 1.3's RTL, with ``scan_en`` at 0
``make spare-final-scan-shift``    4,293 bits through each chain; 0 to 8 as they are, 9 inverted
``make spare-final-fourstate``     2,285 results, 0 errors
``make spare-check-floorplan``     every item, utilization 52.89%, pins in release 1.1's order
``make spare-final-slvt``          6.7%
``make spare-island-table``        ``doc/spares_1_5.rst`` equals the final DEF's islands, and
                                   the check fails release 1.3's DEF
``make handoff HANDOFF_RELEASE=    views checked, hand-off timing +35.75 / +4.80 ps, Liberty
1.5``                              102 of 102 edges within 2 ps
=================================  ==============================================================

Spares through the flow
-----------------------

No step removed a spare: 640 components named ``spare_<column>_<row>_*``,
16 in each of the 40 islands, stand in every stage's DEF from the first
global placement to the final one (``3_1_global`` to ``3_5_detail``,
``4_1_cts``, ``5_1_global`` to ``5_3_eco`` and ``6_final``, counted in the
COMPONENTS section of run 45's clean-clone build, which is the same layout).
``make spare-plan`` checks the placed and the final DEF island by island,
cell by cell (count, master, ties, chain and clock).
The sign-off command's equivalence check and the project's ``make
spare-equiv-final`` see the spare gates as logic that drives no register or
port, and the spare flops as registers that the RTL lacks and that nothing
reads with ``scan_en`` at 0, so neither check tells a spare from a dead cell;
the spare plan check is what holds them.

The fix's paths
---------------

``make spare-fix-paths`` reads the final database for release 1.6's fix
(finding M5). Slack is the worst over both corners, setup at SS and hold at
FF; the distance is from the cell's centre to the nearest island's:

=========================================  ========  =======  ===========  ========
Register or gate                           Setup ps  Hold ps  Island       Distance
=========================================  ========  =======  ===========  ========
``s3_match``                               643.8     35.8     spare_0_5    9.93 um
``s3_best_offset[0]``                      626.2     32.5     spare_0_5    8.83 um
``s3_best_offset[1]``                      632.2     29.2     spare_0_5    8.45 um
``s3_best_offset[2]``                      692.9     27.9     spare_1_5    11.02 um
``s4_score[0]`` to ``[4]`` (inputs)        179.9     44.1     spare_0_5,   9.80 to
                                           at least  at least spare_1_5    12.70 um
gates driving ``s4_score``                 -         -        spare_1_5    9.38 to
                                                                           11.27 um
=========================================  ========  =======  ===========  ========

The fix's select leaves the score's own data path as it is, and the paths
from the match and offset registers have over 600 ps of setup, so a detour of
up to 25 um through an island is affordable there; the spare plan needed no
change before release.

Not checked in this run
-----------------------

The tree builder does not clock the spare flops itself (T3 above). The access
check does not follow a free point's way out along M2 or up through V2.
