Runs
====

Each run that decided something has a record beside this table. WNS, TNS and
hold are at SS for setup and at FF for hold, in ps, from the layout tool's
estimate unless the run is a sign-off run; area is the standard-cell area
without the banks (2,247 um2). Runs 01 to 07 are on the first outline, and
runs 08 to 13 on the outline derived again after the second plan review.
Runs 14 to 18 are release 1.1, the markers ECO on run 11's routed layout,
with their own sign-off configuration. Runs 19 to 24 are release 1.2, the
1.25 GHz grade laid out anew from release 1.1's RTL, timed at 800 ps. Runs 25
to 31 are release 1.3, the low-power version laid out anew from release
1.1's RTL with band read reuse, at 941 ps. Runs 32 to 40 are release 1.4,
the six-bank derivative at search half-range 2 on an outline of its own (its
area without the six banks' 1,685 um2); runs 36 and 40 rebuild all releases
from a clean clone. Runs 41 to 47 are release 1.5, the spare-cell base of release 1.3, and
release 1.6, its fix in metal only: run 41 the base, run 42 the fix, runs 43
and 44 their release runs, runs 45 and 47 the seven-level clean clones and
run 46 the mask check that stands in for release 1.6's ``tool:`` row.

=====  ========  ===========================  ======  ======  =====  ========  =====  ========
Run    Commit    Stage reached                WNS     TNS     Hold   Overflow  DRC    Area um2
=====  ========  ===========================  ======  ======  =====  ========  =====  ========
01     b2f0e88   synthesis                    -       -       -      -         -      -
02     8b3cc95   detailed placement           +42.4   0       -      -         -      6,606
03     dc0fcb8   equivalence of placement     -       -       -      -         -      -
04     dc0fcb8   ECO on the routed layout     +24.6   0       +5.6   0         0      7,092
05     96d37cd   whole sign-off (FAIL)        +98.4   0       +9.5   0         0      7,006
06     2c4a8d8   whole sign-off (PASS)        +98.4   0       +9.5   0         0      7,006
07     f6bef8a   make signoff, clean clone    +98.4   0       +9.5   0         0      7,006
08     38e5060   whole sign-off (PASS)        +79.7   0       +10.4  0         0      7,371
09     97d3368   make signoff, clean clone    +79.7   0       +10.4  0         0      7,371
10     0e2069a   whole sign-off (PASS)        +80.9   0       +11.1  0         0      7,396
11     672ab04   whole sign-off (PASS)        +89.1   0       +8.4   0         0      7,286
12     913fe00   release run (PASS)           +89.1   0       +8.4   0         0      7,286
13     913fe00   make signoff, clean clone    +89.1   0       +8.4   0         0      7,286
14     f127ff5   ECO of release 1.1 (PASS)    +89.2   0       +8.4   0         0      7,297
15     d2e6d49   release run of 1.1 (PASS)    +89.2   0       +8.4   0         0      7,297
16     d2e6d49   make signoff, clean clone    +89.2   0       +8.4   0         0      7,297
17     cf2deab   release run of 1.1 (PASS)    +89.2   0       +8.4   0         0      7,297
18     cf2deab   make signoff, clean clone    +89.2   0       +8.4   0         0      7,297
19     68c93af   release 1.1 timed at 800 ps  -54.6   -8,482  +8.6   -         -      -
20     d893abf   grade layout trials A1 to D  +21.8   0       +4.6   0         0      7,292
21     d893abf   grade sign-off (PASS)        +28.9   0       +6.4   0         0      7,206
22     17f39d2   release run of 1.2 (PASS)    +28.9   0       +6.4   0         0      7,206
23     17f39d2   make signoff, clean clone    +28.9   0       +6.4   0         0      7,206
24     ae68fc5   surviving mutants, units     -       -       -      -         -      -
25     21293a6   bank reads, model and RTL    -       -       -      -         -      -
26     21293a6   low-power layout, trials     +39.2   0       +5.5   0         0      7,063
27     3227b31   level's bench, mutants       -       -       -      -         -      -
28     3227b31   low-power sign-off (PASS)    +39.2   0       +5.5   0         0      7,063
29     fbff843   scan shift check repaired    -       -       -      -         -      -
30     cfe2f1a   release run of 1.3 (PASS)    +39.2   0       +5.5   0         0      7,063
31     cfe2f1a   make signoff, clean clone    +39.2   0       +5.5   0         0      7,063
32     f14b911   derivative outline, layout   +39.5   0       +4.8   0         0      6,767
33     2eee30a   derivative tests, premises   -       -       -      -         -      -
34     2eee30a   derivative sign-off (FAIL)   +39.5   0       +4.8   0         0      6,767
35     7cf6ee0   derivative sign-off (PASS)   +35.9   0       +6.6   0         0      6,785
36     a540e11   make signoff, clean clone    +35.9   0       +6.6   0         0      6,785
37     64ebeaa   bank select assertion        -       -       -      -         -      -
38     65f8a10   release run of 1.4, first    +35.9   0       +6.6   0         0      6,785
39     ce08514   release run of 1.4 (PASS)    +35.9   0       +6.6   0         0      6,785
40     ce08514   make signoff, clean clone    +35.9   0       +6.6   0         0      6,785
41     0c2fce0   spare-cell base sign-off     +42.4   0       +4.5   0         0      7,152
42     0c2fce0   metal fix sign-off (OPEN)    +42.4   0       +4.5   0         0      7,152
43     427e348   release run of 1.5 (PASS)    +42.4   0       +4.5   0         0      7,152
44     427e348   release run of 1.6 (FAIL)    +42.4   0       +4.5   0         0      7,152
45     ada86fa   make signoff, clean clone    +42.4   0       +4.5   0         0      7,152
46     4b177db   mask check, 1.6 sign-off     +42.4   0       +4.5   0         0      7,152
47     4b177db   make signoff, clean clone    +42.4   0       +4.5   0         0      7,152
=====  ========  ===========================  ======  ======  =====  ========  =====  ========

Records: ``r01-first-synthesis.rst``, ``r02-trial-placement.rst``,
``r03-equivalence.rst``, ``r04-first-route.rst``, ``r05-first-signoff.rst``,
``r06-signoff-at-freeze.rst``, ``r07-clean-signoff.rst``,
``r08-second-review.rst``, ``r09-clean-signoff.rst``, ``r10-closure.rst``,
``r11-closure-signoff.rst``, ``r12-release.rst``, ``r13-release-clean.rst``,
``r14-eco-markers.rst``, ``r15-eco-release.rst``, ``r16-eco-clean.rst``
(``make handoff`` failed), ``r17-eco-release.rst``, ``r18-eco-clean.rst``,
``r19-grade-baseline.rst``, ``r20-grade-layout.rst`` (trials A1 to C
failed), ``r21-grade-signoff.rst``, ``r22-grade-release.rst``, ``r23-grade-clean.rst``,
``r24-mutant-equivalence.rst``, ``r25-lp-reads.rst``, ``r26-lp-layout.rst``
(trial T2 failed), ``r27-lp-bench.rst``, ``r28-lp-signoff.rst``, ``r29-scan-check.rst``, ``r30-lp-release.rst``, ``r31-lp-clean.rst``,
``r32-h2-layout.rst``, ``r33-h2-tests.rst``, ``r34-h2-signoff-fail.rst`` (coverage failed), ``r35-h2-signoff.rst``,
``r36-clean-signoff.rst`` (first pass stopped by a full disk), ``r37-bank-select.rst``, ``r38-h2-release-first.rst`` (superseded by run 39),
``r39-h2-release.rst``, ``r40-release-clean.rst`` (one pass, 137.5 min, with
``r40-manifest-1.4.rst``), ``r41-spare-layout.rst`` (trials T1 and T4 failed
to route, T2 missed the power goal, T3 shut 15 spare outputs in),
``r42-metal-fix.rst`` (sign-off open on one ``tool:`` row),
``r43-spare-release.rst``, ``r44-metal-release.rst`` (fails at the release
bars on the ``tool:`` row), ``r45-release-clean.rst`` (release 1.6's hand-off
failed in the clean clone for a missing prerequisite, mended in ``427e348``;
three more, found by running that hand-off first in a fresh clone, mended
in ``6fc16a8``, ``de48bf9`` and ``f523c62``), ``r46-masks-check.rst``
(sign-off open on the ``tool:`` row), ``r47-release-clean.rst`` (one pass,
153.9 min, every step but the five latency checks passed).
``signoff.csv`` holds the figures of the last whole
sign-off run made with ``--record`` of each configuration: ``burrow_rhe``
from run 11, ``burrow_rhe_eco`` from run 14, ``burrow_rhe_1250`` from run 21,
``burrow_rhe_lp`` from run 28, ``burrow_rhe_h2`` from run 35,
``burrow_rhe_spare`` from run 41, ``burrow_rhe_metal`` from run 42.
