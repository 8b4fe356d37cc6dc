Run 19: release 1.1's routed layout timed at the grade's clock
==============================================================

Release 1.1's routed, extracted database (``build/eco/markers/6_final.odb``
with ``6_final.spef``, run 14) was timed at SS against the 1.25 GHz grade's
functional constraints (``constraints/burrow_rhe_1250_func.sdc``, 800 ps,
release 1.1's port budgets), and every setup endpoint was sorted by class.
The constraints and scripts are those of commit ``d4509fa`` and the one
that adds this record. The database was read as the final stage reads it, with the
parasitics ahead of the constraints, and then timed by the cell tables alone
(the ``views`` hook), as sign-off reads it. ``scripts/grade_classes.tcl`` was
run by the router on 4 threads, once at 800 ps and once with release 1.1's
``burrow_rhe_func.sdc`` (941 ps), and ``scripts/grade_classes.py`` tabulated
both reports. Each session took about 10 s, and ``make grade-classes`` runs
the two sessions and the tabulation. Outputs are in
``build/g1250/classes`` (``grade_classes.rpt``, ``grade_classes.tables``, and
``at941/`` for the release period).

Classes
-------

A capture is gated when a clock gate (ICG instance) lies between it and the
clock port. The branch offset of a gate is the mean clock arrival at the
sinks below it, midway between early and late as the port budgets take it,
minus the mean over all 10,402 registers (216.17 ps at SS, 130.17 ps at FF;
the script stops if its mean differs from the constraints' own). Each
endpoint is counted once, by its worst path.

=================================  ========  ==========  ==========
Class at 800 ps, SS                Failing   Worst, ps   TNS, ps
=================================  ========  ==========  ==========
(a) bank inputs                    0         +75.40      0
(b) from ``res_ready``             2         -9.01       -11.2
(c) other port paths               0         above +23   0
(d) register to register, ungated  105       -54.60      -1,583.0
(e) captures behind a clock gate   425       -46.20      -6,887.9
All                                532       -54.60      -8,482.0
=================================  ========  ==========  ==========

The two ``res_ready`` endpoints are ``u_back.u_output.res_valid`` (-9.01 ps)
and ``u_back.u_output.credit_return`` (-2.15 ps). Every failing capture
behind a gate is in ``u_warp``, behind 25 of the 29 ``stage_gate`` instances, whose
offsets lie between -9.9 and +13.4 ps at SS.

Slack of the failing endpoints::

     -60 to  -50      1
     -50 to  -40      7
     -40 to  -30     23
     -30 to  -20    119
     -20 to  -10    230
     -10 to    0    152

==============================================  =====  ==============================================  =====
Endpoint registers                              Count  Startpoint registers                            Count
==============================================  =====  ==============================================  =====
``u_warp.u_recip_d.stage[*].pass.remainder_q``  126    ``u_warp.u_recip_d.stage[*].pass.divisor_q``    92
``u_warp.u_recip_w.stage[*].pass.remainder_q``  120    ``u_warp.u_recip_w.stage[*].pass.remainder_q``  63
``u_warp.product_y_high``                       20     ``u_warp.u_recip_w.stage[*].quotient_q``        59
``u_back.u_filter.s9_lower``                    19     ``u_warp.u_recip_w.stage[*].pass.divisor_q``    45
``u_warp.product_x_high``                       17     ``u_back.u_filter.ratio``                       36
``u_back.u_filter.s9_upper``                    17     ``u_warp.u_recip_d.stage[*].pass.remainder_q``  34
``u_back.u_triangulate.s3_upper``               12     ``u_back.u_triangulate.kscale``                 25
==============================================  =====  ==============================================  =====

By module, ``u_warp`` holds 425 of the 532 failing endpoints (the two
reciprocal units alone 246), ``u_back.u_filter`` 62 and
``u_back.u_triangulate`` 43.

Gated branches
--------------

Of the 248 clock gates none sits below another. Their offsets run from
-21.7 ps (the bank gates of banks 2 and 3) to +21.9 ps (``u_census``), but
no gate with an offset beyond 13.4 ps has a capture or launch within reach.
The table lists the gates whose captures or launches fail. Moving a branch to
the mean moves its captures and its launches by its offset d, so a capture
fails afterwards if it has less than 141 + d ps at 941 ps, unless its path
also starts below the same gate. The counts after the move take one gate at
a time.

======================================  ============  ============  ============  ==============  ============  ==============
Gate                                    d at SS       d at FF       Captures now  Captures moved  Launches now  Launches moved
======================================  ============  ============  ============  ==============  ============  ==============
``u_back.u_triangulate.u_kscale_gate``  +5.85         +2.32         0             0               25            23
``u_back.u_filter.u_hscale_gate``       -3.99         -0.72         0             0               16            19
``u_warp.stage_gate[27]``               +13.41        +4.10         3             5               0             0
``u_warp.stage_gate[26]``               +5.09         +3.24         22            27              3             3
``u_warp.stage_gate[25]``               +5.23         +3.96         35            40              22            18
``u_warp.stage_gate[24]``               +4.90         +2.94         4             4               39            38
``u_warp.stage_gate[20]``               -9.86         -5.97         16            15              16            16
``u_warp.stage_gate[19]``               -11.18        -5.23         0             0               16            16
``u_warp.stage_gate[11]``               -7.43         -4.72         22            14              6             8
``u_warp.stage_gate[10]``               -3.57         -1.07         59            53              22            31
``u_warp.stage_gate[9]``                +1.75         +2.53         23            23              82            79
``u_warp.stage_gate[8]``                -7.86         -6.17         15            7               0             0
17 other ``stage_gate``                 -6.4 to +3.1  -6.4 to +2.9  226           219             219           224
All gates                                                           425           407             466           475
======================================  ============  ============  ============  ==============  ============  ==============

Offsets d are in ps, and the gate names drop the ``.u_gate.u_cell`` and ``.u_cell`` ends.

The worst path, ``u_back.u_triangulate.kscale[10]`` to ``s3_upper[28]``,
launches behind the coefficient's gate at 241.85 ps (late) and captures on
an ungated leaf at 201.13 ps (early), 40.7 ps apart. The branch itself is
only +5.85 ps from the mean and the two registers +5.65 and +2.83 ps. The
clock paths part below ``clkbuf_1_0``, the second tree level, so pessimism
removal gives back only 9.26 ps, and about 29 ps of the 41 ps is the spread
between early and late arrivals on the six or seven levels below it. Pulling the
kscale branch to the mean gains 5.85 ps on this path (-48.8 ps). A shared
branch deeper in the tree, or SLVT and restructuring of the 22-level cone,
are what reach it.

Banks
-----

The write clocks of banks 2 and 3 arrive about 25 ps ahead of the registers
that launch their inputs at SS, and 16 ps ahead at FF. Those of the other
banks are 3 to 12 ps ahead at SS (mean arrivals, midway between early and
late).

==============  ========  =============  ========  =============  ========  ========
Bank clock pin  Bank, SS  Launches, SS   Bank, FF  Launches, FF   Setup SS  Hold FF
==============  ========  =============  ========  =============  ========  ========
bank 0 wclk     213.01    219.69         124.38    131.98         +178.19   +60.17
bank 1 wclk     207.66    219.69         119.71    131.98         +178.18   +59.53
bank 2 wclk     195.23    219.69         116.46    131.98         +75.40    +62.03
bank 3 wclk     194.51    219.72         115.82    131.97         +158.26   +63.55
bank 4 wclk     214.80    219.69         127.79    131.98         +164.72   +71.66
bank 5 wclk     214.39    219.69         127.38    131.98         +124.47   +67.25
bank 6 wclk     216.95    219.69         130.13    131.98         +159.31   +69.80
bank 7 wclk     216.76    219.69         130.08    131.98         +157.88   +69.32
==============  ========  =============  ========  =============  ========  ========

The read clocks have 8 launching registers each and +188 to +335 ps of setup
(``grade_classes.rpt`` lists them). Release 1.0's hold cell count
(``scripts/hold_report.tcl`` on a link to the ECO's database, with
``FLOW_REPORTS`` in ``build/g1250/classes/hold_1250`` and ``hold_941``)
gives 713 hold cells, of which 242 pad bank inputs (81 address, 146 data,
15 enable) and 4 pad bank inputs and other endpoints together::

   bank_address          81        6.4
   bank_data            146       11.8
   bank_enable           15        1.3
   mixed                  4        0.3
   register_data        326       24.8
   scan_input           141        8.8
   total                713       53.5

The bank inputs do not fail at 800 ps when the layout is timed as sign-off
times it: the worst, ``g_bank[2]`` ``wdata_in[9]`` from
``u_band.prev_word[9]``, has +75.40 ps, and sign-off's own timing of release
1.1 gave that endpoint +216.1 ps at 941 ps, 141 ps more. The +83.9 ps of run
10, from which the plan took about -57 ps, is the router's own reading (the
hold report times with the router's sign-off aim, which adds an allowance for
crosstalk). That reading gives -68.2 ps at 800 ps on ``g_bank[3]``
``wdata_in[12]``, whose launch register reads 276 ps from clock to output
there and 97 ps by the cell tables. Why that reading moves by 152 ps, not
141 ps, between the two periods was not looked into.

Release period and sign-off
---------------------------

=======================================  ==============  ==============
Figure                                   941 ps          800 ps
=======================================  ==============  ==============
Worst setup at SS, this timing           +86.40 ps       -54.60 ps
Worst setup at SS, sign-off (run 18)     +89.2 ps        not run
Worst hold at FF, this timing            +8.56 ps        +8.56 ps
Endpoints failing                        0               532
=======================================  ==============  ==============

Every one of the 754 endpoints within 23 ps of failing at 800 ps has exactly
141 ps more at 941 ps (within 0.01 ps), so an endpoint fails at 800 ps
exactly when it has less than 141 ps at 941 ps, and 532 do. Sign-off's run
18 timing of the same database, which extracts the layout again, reads those
754 endpoints 1.3 to 10.3 ps better (4.0 ps on average; +89.2 against +86.4
at the worst). By sign-off's figures 493 endpoints have less than 141 ps.
The class counts above are the router's reading of the stage's SPEF and are
the conservative ones.

What it means for closure
-------------------------

==================================  ===========================================================
Lever                               Classes it touches
==================================  ===========================================================
SLVT and synthesis at 800 ps        (d) and (e): 530 register-to-register endpoints, 246 of them
                                    in the two reciprocal units, worst -54.6 ps
Branch offsets of the ``u_warp``    (e): at most about 13 ps each; pulling branches to the mean
stage gates                         turns 425 failing captures into 407 and 466 failing launches
                                    into 475, so it helps no more than a few paths
Tree sharing, kscale to s3_upper    (d): the worst path loses about 29 ps to the early and late
                                    spread below the second tree level
Shorter ``res_ready`` fan-out       (b): two endpoints, -9.0 ps
Bank clock offset                   (a) needs no setup; banks 2 and 3 can move later for hold
==================================  ===========================================================

Most of the work is therefore in the data paths: the failing endpoints lie
within 60 ps, 382 of the 532 within 20 ps. Clock offsets of the gated
branches are small (at most 13.4 ps on a branch with a failing path) and
trade captures against launches almost one for one.

Unchecked
---------

Each endpoint is counted by its worst path alone, so the counts after a
branch move can miss a second path to the same endpoint that starts
elsewhere. Sign-off was not run at 800 ps. The bank clock arrival at FF is
the midway mean here, while the hold report gives early arrivals, which put
the banks 2 to 14 ps ahead at FF as the plan says.
