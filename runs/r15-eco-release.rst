Run 15: release run of release 1.1, commit d2e6d49
==================================================

The sign-off command ran once with the release bars on the ECO's
configuration (``signoff run signoff/burrow_rhe_eco.toml -j 8 --release``, 12
minutes), on the layout of run 14, which commit ``d2e6d49`` builds unchanged:
its commits after run 14 touched the documents, the run records and the
pending row, and the ECO's stages found their inputs unchanged. The record
check compared the run's 68 figures with the rows of ``burrow_rhe_eco`` in
``signoff.csv``, which run 14 wrote::

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       68 of 68 items passed, 0 s
   SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The figures equal those of run 14: setup +89.2 ps at SS, hold +8.4 ps at FF,
47.35 mW at TT on the workload, 7,296.8 um2 of cell area and 249,308 um of
wire, 102 cells added, 2 removed, none moved or resized, and 135 nets routed.
The sign-off command does not judge the project's own latency row in
``signoff/pending``, so this verdict does not make release 1.1 signed off: the
latency check of ``make signoff`` still fails (run 16).
