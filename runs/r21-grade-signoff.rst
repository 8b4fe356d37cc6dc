Run 21: sign-off of the grade
=============================

The whole sign-off command ran on the grade's configuration with the layout
of run 20's trial D, on commit ``d893abf`` (its record rows and views were
committed in ``9f1b223``), with 8 threads and ``--record``:

::

    signoff run signoff/burrow_rhe_1250.toml -j 8 --record

It took 15 minutes and ended ``SIGNOFF PASS burrow_rhe_1250: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``. Excerpts:

::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       66 figures were written to runs/signoff.csv, not compared
    slack setup/func/SS pass 0.028885 ns (at least 0), u_warp.u_recip_w.stage[8].quotient_q[12]$_DFF_P_/QN
          to u_warp.product_x_high[23]$_DFF_P_/D
    slack hold/func/FF pass 0.006383 ns (at least 0), u_back.u_output.g_entry[3].stored[9]$_DFF_P_/QN
          to u_back.u_output.res_fields[1]$_DFFE_PP_/SI
    clocks port_skew/func/SS/core_clk pass 0.014385 ns (at most 0.04)
    frozen ports pass 0 changes / pins pass 0 changes / pin_order pass 0 changes / outline pass 0 changes
    power total pass 57.1 mW on the run test=workload,case_dir=cases, mode func, corner TT
    power period/core_clk pass the workload test=workload,case_dir=cases runs core_clk at 0.8 ns,
          and the mode func signs it off at 0.8 ns
    drop/VDD pass 0.77571 % (at most 3), drop/VSS pass 0.72443 % (at most 3)

The run's own timing report (``timing/func/SS/sta.tsv``) gives the port
classes at SS: ``res_ready`` +107.3 ps (to ``res_sof``), the inputs +70.3 ps
(``prev_data[22]``), the outputs +144.6 ps (``res_data[37]``), and the bank
inputs +182.9 ps (a write gate's enable). 183 endpoints lie within 50 ps of
failing and 3 within 30 ps.

======================================  ===============  ===============
Figure                                  Release 1.1      Grade
                                        (run 14)         (run 21)
======================================  ===============  ===============
Period                                  941 ps           800 ps
Setup, func, SS                         +89.2 ps         +28.9 ps
Setup, shift, SS                        +875.9 ps        +754.1 ps
Hold, FF                                +8.4 ps          +6.4 ps
Hold, SS                                +28.7 ps         +21.0 ps
``res_ready``, SS                       +134.8 ps        +107.3 ps
Clock arrival at port registers, SS     217 ps           245.6 ps
Port register skew, SS                  24.6 ps          14.4 ps
Clock slew, TT                          -                25.3 ps
Power, TT, workload                     47.35 mW         57.10 mW
Static drop, VDD                        0.54%            0.78%
Cell area                               7,296.8 um2      7,205.6 um2
Wire length                             249,308 um       251,691 um
Mutants, all and control                29/30, 17/20     29/30, 17/20
======================================  ===============  ===============

The four surviving mutants are release 1.1's (24, 93, 105 and 107), since
the grade's RTL is release 1.1's copy.

Project checks on the same layout
---------------------------------

=================================  ======  ===============================================
Check                              Result  Figure
=================================  ======  ===============================================
``make grade-equiv-final``         pass    the routed netlist equal to release 1.1's RTL,
                                           exit 0
``make grade-final-scan-shift``    pass    4,229 bits through each of 10 chains; chains 0
                                           to 8 hold 1,040 flops and pass the data as it
                                           is, chain 9 holds 1,041 and inverts it
``make grade-final-fourstate``     pass    2,285 results compared from an all-X start
``make grade-check-floorplan``     pass    every item, utilization 52.84%
``make grade-final-slvt``          pass    10.9% SLVT (limit 28%, the grade's aim 15%)
``make grade-leakage``             report  80.0 uW at TT, 70.2% of it in SLVT cells
``make grade-hold-report``         report  195 hold cells, 36 on bank inputs
pin table against release 1.1      pass    189 signal pins equal (``scripts/pin_places.py``
                                           on release 1.1's DEF, compared by diff)
=================================  ======  ===============================================

``make grade-handoff-views`` built the grade's views in ``build/handoff-1.2``
and passed: the view check (with the LEF equal to release 1.1's in outline,
191 pins and layers), the hand-off timing check (setup +21.85 ps at SS, hold
+4.69 ps at FF, four sessions) and the Liberty comparison (102 of 102 edges
within 2 ps). ``make grade-check-views-broken`` failed the LEF with
``luma_valid`` moved to the east edge, on the pin side and on the comparison
with release 1.1's LEF, as it must.

Not checked here
----------------

The latency figures are release 1.1's (the grade runs its RTL and bench
unchanged) and stay a listed miss. The sign-off command's rtl check rests
474 of its compare points on random cycles; the project's own equivalence
check proves them.
