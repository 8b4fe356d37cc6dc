Run 30: release run of release 1.3
==================================

The sign-off command's release run on the level's configuration, on commit
``cfe2f1a`` with a clean working tree and run 26's layout, with 8 threads:

::

    signoff run signoff/burrow_rhe_lp.toml --release -j 8

It took 14 minutes and ended ``SIGNOFF PASS burrow_rhe_lp: 30 passed; not
applicable: antenna, rebuilt, levels, faults``:

::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       68 of 68 items passed
    mutants all pass 93.333 % (at least 85), 28 of 30 caught
    mutants control pass 80 % (at least 70), 16 of 20 caught

Every figure matched the row that run 28 recorded in ``runs/signoff.csv``:
power 39.77 mW, setup +39.2 ps at SS, hold +5.5 ps at FF. At a release the
command counts the design's own bench alone, so the mutant figures are those
of release 1.1's bench, with the three reuse mutants of the draw among the
survivors; the level's bench, which catches them (runs 27 and 28), does not
count here. Both bars are still met.

The release is not signed off: the requirements' latency target stays open
in ``signoff/pending`` with release 1.1's figures, and ``make signoff`` fails
on it (run 31).
