Run 22: release run of release 1.2, commit 17f39d2
==================================================

Commit ``17f39d2`` holds the grade's flow, constraints, configuration and
documents, with run 21's figures in ``runs/signoff.csv``. The commits after
run 21's layout (``d893abf``) change documents, checks of the views and make
targets, but no input of the grade's layout stages, so the layout of run 21
is the layout of this commit (run 23 rebuilds it from a clean clone). The
release run of the sign-off command on the grade's configuration took 15
minutes with 8 threads (``signoff run signoff/burrow_rhe_1250.toml -j 8
--release``), with CI running beside it::

   PASS  frozen       4 of 4 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  power        3 of 3 items passed, 648 s
   PASS  ir           2 of 2 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       68 of 68 items passed, 0 s
   SIGNOFF PASS burrow_rhe_1250: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The figures equal run 21's: setup +28.9 ps at SS, hold +6.4 ps at FF,
57.10 mW at TT and 7,205.6 um2 of cell area. Release 1.2 is commit
``17f39d2``. The sign-off command does not judge the project's latency row,
which stays open.
