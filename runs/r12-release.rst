Run 12: release run of commit 913fe00
=====================================

The sign-off command ran once with the release bars (``signoff run
signoff/burrow_rhe.toml -j 6 --release``, 16 minutes) on the layout of run 11,
which commit ``913fe00`` builds unchanged: its later commits touched the
views, the hand-off and the documents, and ``make gds views`` found every
stage up to date. The record check compared the run's 68 figures with
``signoff.csv``, which run 11 wrote::

   PASS  slack        36 of 36 items passed, 272 s
   PASS  bench        15 of 15 items passed, 648 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  mutants      2 of 2 items passed, 925 s
   PASS  record       68 of 68 items passed, 0 s
   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures equal those of run 11: setup +89.1 ps at SS, hold +8.4 ps at FF,
47.31 mW at TT on the workload, 7,285.9 um2 of cell area and 248,506 um of
wire. The sign-off command does not judge the project's own latency row in
``signoff/pending``, so this verdict does not make the design signed off: the
latency check of ``make signoff`` still fails (run 13).
