Run 36: make signoff from a clean clone, five levels
====================================================

``make signoff`` ran in a clean clone of commit ``a540e11`` with an empty
home, beside a CI run in another clone. It was not a release run, which the
level's derived die area must wait for.

First pass
----------

The first pass (about two hours) rebuilt releases 1.0, 1.1 and 1.2 from the
checkout, their DEFs byte for byte the development build's, and the sign-off
command passed on all three:

::

    SIGNOFF PASS burrow_rhe: 29 passed
    SIGNOFF PASS burrow_rhe_eco: 30 passed
    SIGNOFF PASS burrow_rhe_1250: 30 passed

The project's checks of releases 1.0 and 1.1 passed but for their latency
checks, which fail as listed. Then two steps failed for want of resources,
not for the design: the grade's equivalence check ended ``INCONCLUSIVE``
(``budget-exhausted`` at 2,323 s, with CI beside it), and the disk filled up
(``cannot write PCH file: No space left on device`` in the grade's scan
shift build) with the clean clones of earlier sessions. Every later step
failed on the full disk, release 1.3's and 1.4's builds among them (22 steps
passed, 28 failed).

Second pass
-----------

With the old clones removed, the failed steps ran again in the same clone
(``make signoff SIGNOFF_STEPS="..."``, the ECO copy's stamp removed first, since
the full disk had left that copy half written), about 65 minutes:

::

    SIGNOFF PASS burrow_rhe_lp: 30 passed        (record 68 of 68)
    SIGNOFF PASS burrow_rhe_h2: 29 passed        (record 69 of 69, against run 35)
    signoff: 24 steps passed, 2 failed: lp-latency-figures h2-latency-figures

The grade's equivalence check proved its netlist equal to its RTL this time,
and its scan shift passed. Release 1.3's and release 1.4's DEFs are byte for
byte the development build's. Every project check of releases 1.3 and 1.4
passed: equivalence, scan shift, four-state reset, floorplan, SLVT share, the
pin table, the derivative's outline, the reuse mutants (7 of 9 caught on each,
the two survivors listed), the premises on both releases with their faults,
and the derivative's runs with random X and their broken copy.

================  ==================  ================================
Release           DEF sha256, first   Sign-off command
                  16 digits
================  ==================  ================================
1.0               9d1e68ea533cccd6    PASS, 29 checks
1.1               2848f2ca9a2370dc    PASS, 30 checks
1.2               a10e7a60fd542016    PASS, 30 checks
1.3               af53f43b08f753ea    PASS, 30 checks
1.4 (derivative)  ecae008eca52c24c    PASS, 29 checks
================  ==================  ================================

Together the two passes ran every step of ``make signoff``: all pass but the
five latency checks, which fail as listed in ``signoff/pending``. No single
uninterrupted run of the whole target was made in this session, so its
duration for five levels is not measured; the four-level run took 94 minutes
(run 31).

``make handoff HANDOFF_RELEASE=1.4`` in the same clone then built and checked
the level's views: the view read-back passed, the hand-off timing's four
sessions passed (within 1 ps), and the Liberty views gave 102 of 102 edges
within 2 ps.

CI, from a clean clone of ``a540e11`` and again of ``5c4337b``: 28 steps
passed, 0 failed, in 22 minutes each.
