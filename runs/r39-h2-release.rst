Run 39: release run of release 1.4
==================================

The sign-off command's release run on the level's configuration, on the
release commit ``ce08514`` (no tracked file changed; the untracked record of
run 38 stood in the tree), with run 35's layout and 8 threads, nothing else
running:

::

    signoff run signoff/burrow_rhe_h2.toml --release -j 8 --out build/h2/signoff_release

It took 11 min 46 s and ended ``SIGNOFF PASS burrow_rhe_h2: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Excerpt of the log,
then of the goal and mutant items in its ``report.json``:

::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       69 of 69 items passed
    goals  die_area_um2/min   17254 (at least 17254)
    goals  die_area_um2/max   17254 (at most 17255)
    goals  die_aspect/min     2.2 (at least 2.195)
    goals  die_aspect/max     2.2 (at most 2.205)
    goals  bench_points_per_kcycle  1001 (at least 1000)
    mutants all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control  80 % (at least 70), 16 of 20 caught

The lock check found 0 of 208 locked files changed, the limits with the die
area goal among them. Against run 35's row in ``runs/signoff.csv`` every one of the 69 recorded
figures matched: setup +35.9 ps at SS, hold +6.6 ps at FF (+25.8 ps at SS),
power 33.86 mW at TT (leakage 0.81 mW), 35,062 cells after synthesis, cell
area 6,784.6 um2, die 17,254.32 um2 at 2.200:1, throughput 1001 points per
1000 cycles, latency 113 to 252 cycles in the first frame and 50 to 193 in
later frames. Port register skew 10.5 ps, clock slew 25.2 ps, IR drop at
most 0.58%, coverage 99.79% of lines and 99.73% of branches, as in run 35.

At a release the command counts the design's own bench alone (release 1.1's
at half-range 2), so the control mutants are 16 of 20 against run 35's 18 of
20 with release 1.3's bench as an extra bench; the reuse mutants of the draw
(103, 104) are among the survivors, as at release 1.3 (run 30). Of all
mutants, run 38 counted 28 of 30 with survivor 23 (a bit of the warp's
gradient product) unsettled; in this run the command proved 23 equivalent,
so 29 of 30 count. Run 38 had the half-range 4 runs beside it; this one ran
alone. Both meet the bar of 85%.

The release is not signed off: the requirements' latency target stays open
in ``signoff/pending``, whose row names the level, and ``make signoff``
fails on it (run 40).
