Run 17: release run of release 1.1, commit cf2deab
==================================================

Commit ``cf2deab`` mends the view check that stopped ``make handoff`` in run
16 and changes nothing that the layout or the sign-off configuration reads,
so the release run was repeated on it (``signoff run
signoff/burrow_rhe_eco.toml -j 8 --release``, 14 minutes, with the clean
clone of run 18 beside it)::

   PASS  frozen       7 of 7 items passed, 159 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       68 of 68 items passed, 0 s
   SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The figures equal those of runs 14 and 15: setup +89.2 ps at SS, hold +8.4 ps
at FF, 47.35 mW at TT and 7,296.8 um2 of cell area. Release 1.1 is commit
``cf2deab``. As in run 15, the sign-off command does not judge the project's
latency row, which stays open.
