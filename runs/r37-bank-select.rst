Run 37: the bank select as an assertion (review finding F1)
===========================================================

Release 1.4's fourth patch (``derivative/04-rtl-band-count.patch``) keeps the
warp unit's bank rotation inside the request vector at six banks: a point
whose centre candidate is invalid counts as band row 0. Before this run the
only guard was the random-X run of ``slot_bits`` (``make h2-random-x``). The
rule is now an assertion in the checker file, ``bank_select_in_range`` in
``checkers/reuse_premises.sv``, bound to ``rhe_warp``: at every edge at which
the band stage holds a point, from a reset on until the next scan shift, the
rotation (the bank of candidate 0, from which every candidate's bank follows)
must be below the bank count. The run's summary counts the points judged and
the highest bank selected, and a run fails when the assertion fails, was
never evaluated, or is not bound once with the design's bank count.
``run_premises.sh`` can now apply a patch in reverse, which takes a fix of the
level's own out.

Runs
----

Release 1.3's own testbench (14 runs) with the checker bound, on the
development build's sources after ``signoff lock`` passed with the die area
goal:

================================  ==============================================================
Target                            Result
================================  ==============================================================
``make h2-premises``              14 of 14 runs pass; ``bank_select_in_range`` judged 84,750
                                  points, 0 failures, highest bank selected 5 (six banks);
                                  the three reuse premises as in run 33, 0 failures
``make lp-premises``              14 of 14 runs pass; 86,748 points, 0 failures, highest bank
                                  7 (eight banks)
``make premises-broken``          every fault caught by its assertion, a run without the
                                  checker and a wrong bank count fail; release 1.4's RTL
                                  without patch 04 fails ``bank_select_in_range`` 136 times,
                                  all in ``slot_bits`` (84,750 points judged)
================================  ==============================================================

The assertion cannot fail on release 1.3: at eight banks the rotation has
three bits, which name only banks 0 to 7, whatever the count. It is bound
there because a derivative of release 1.3 takes the same checker, and it
fails at six banks without the fix.

Half-range 4 (ten banks) is not built by any release. ``make h4-bank-select``
copies release 1.3's RTL with the half-range set to 4 and runs the level's
testbench on its half-range 4 cases (``workload`` and ``slot_rewrite``) with
the checker bound: with patch 04 applied, 7,322 points judged, 0 failures,
highest bank 9, and the reuse premises hold; without it,
``bank_select_in_range`` fails 40 times in ``slot_rewrite``. So the rule is
needed at ten banks too, as the finding said.

Both premise runs were repeated after the checkers' reset window and edge
count were moved into a module of their own (``premises_window``), with the
same figures; ``make premises-broken`` was run before that change, and runs
again in the clean-clone sign-off of the release commit.

Documents
---------

The level's specification (``derivative/02-doc.patch``, section *Band*) states
the rule and that every derivative whose bank count is not a power of two
needs it; the integration notes (``doc/integration_h2.rst``, section *Bank
count*) say the same for the top-level owner, with the targets that run the
assertion.
