Run 43: release run of release 1.5
==================================

The sign-off command's release run on the spare-cell base's configuration.
It ran in a clean clone of the project inside the project's parent folder, so
that the lock check reads the specification's lock, with its build folder
linked to run 45's clean-clone build (run 45's layout of release 1.5, whose
68 recorded figures equal run 41's), 8 threads:

::

    signoff run signoff/burrow_rhe_spare.toml --release -j 8 --out build/spare/signoff_release2

It ran twice, with the same result:

========  ========  ======================  ========  ==========================================
Pass      Commit    When (UTC)              Time      Beside it
========  ========  ======================  ========  ==========================================
first     ada86fa   15:42 to 15:54          about     the last steps of run 45's ``make
                                            12 min    signoff`` and its first hand-offs
second    427e348   16:10:23 to 16:24:04    821 s     the check of release 1.6's hand-off fix
========  ========  ======================  ========  ==========================================

``427e348`` is the release commit: it differs from ``ada86fa`` only in the
hand-off rule of release 1.6 in ``mk/signoff.mk`` (run 45), which no check of
the command reads; the commits after it (``6fc16a8``, ``de48bf9``,
``f523c62``) change make rules of the hand-off and the mask list alone. Both ended ``SIGNOFF PASS burrow_rhe_spare: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, and their reports hold the same
figures. Excerpt of the second's log, then of items in its ``report.json``:

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       68 of 68 items passed
    SIGNOFF PASS burrow_rhe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lock files 0 of 210 locked files are missing or changed
    frozen ports, pins, pin_order, outline: 0 changes
    slack setup/func/SS 0.042426 ns, u_warp.u_recip_d.stage[10].quotient_q[12]$_DFF_P_/QN
          to u_warp.gradient_high[22]$_DFF_P_/D
    slack hold/func/FF 0.004459 ns, luma_data[15] to u_config.luma_word[15]$_DFF_P_/D
    clocks port_skew/func/SS/core_clk 0.03159 ns (at most 0.04705)
    clocks slew/func/TT 34.865 ps (at most 60), spare_4_7_flop1/CLK
    goals power_mw 40.055 (at most 40.5)
    goals die_area_um2 18979 (at least 18978, at most 18979)
    goals bench_points_per_kcycle 1001 (at least 1000)
    ir drop/VDD 0.69129 %, drop/VSS 0.99829 % (at most 3)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 80 % (at least 70), 16 of 20 caught
    coverage lines 970 of 970, branches 371 of 371

Against run 41's row in ``runs/signoff.csv`` every one of the 68 recorded
figures matched: setup +42.4 ps at SS, hold +4.5 ps at FF, 40.055 mW at TT,
36,785 cells after synthesis, cell area 7,152 um2, 246,493 um of wire,
43,972 timed endpoints, throughput 1001 points per 1000 cycles and the
latency figures. At a release the command counts the design's own bench
alone (release 1.1's), so the mutants are 28 of 30 and 16 of 20 against run
41's 29 of 30 and 18 of 20 with release 1.3's bench as an extra bench, as at
the release runs of releases 1.3 and 1.4 (runs 30 and 39). Both bars are met.

Release 1.5 is not signed off as a whole: the requirements' latency target
stays open in ``signoff/pending``, which names the level, and ``make signoff``
fails on it (run 45).
