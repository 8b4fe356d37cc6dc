Run 24: surviving mutants against their units
=============================================

The four mutants that survive the sign-off draw (24, 93, 105 and 107, the
same in every release) were argued in ``tb/README.rst``. This run proves
what the equivalence check can decide. ``make mutant-equiv`` writes each
mutant as a patch of a copy of its unit (``tests/mutants``), synthesizes the
changed unit with every register kept, proves that netlist equal to the
changed RTL and then compares it with the original RTL, every output after a
reset of four ticks, on 3 threads with a budget of 900 s a proof. It ran on
commit ``ae68fc5`` plus this run's files, in 1,005 s, and passed:

=======  ==============  =======================  =======================
Mutant   Unit            Release 1.0              Release 1.1 and grade
=======  ==============  =======================  =======================
(24)     ``rhe_warp``    equal, 28 s              equal, 31 s
(93)     ``rhe_output``  equal, 6 s               undecided after 549 s
(105)    ``rhe_census``  different, 46 s          different, 57 s
(107)    ``rhe_census``  different, 144 s         different, 139 s
=======  ==============  =======================  =======================

Mutant 24 is proved harmless in every release. Mutant 93 is proved harmless
in release 1.0; on release 1.1's output unit, which also makes the frame and
line markers, the check found no answer, here and in earlier tries with
resets of three and five ticks and a separate 30-minute run, so it is listed
``open`` for release 1.1 and stays argued there. In release 1.0 a reset of
two ticks also left it undecided, so the proof holds for resets that meet the
specification's minimum pulse. Mutants 105 and 107 change the census unit's
own output (``census[10]`` and ``census[8]``), since the window selects are
free inputs at unit level; they vanish only at the top's ports and stay
argued.

``make mutant-equiv-broken`` ran three mutants that change the outputs, on
both releases, in 2 minutes 42 seconds, and each was found different, as it
must be: bit 3 of the high partial product stuck at 1 (69 and 71 s), mutant
90 of the draw, ``popped`` stuck at 0 (5 s each), and bit 3 of the read index
stuck at 0 in the same increment as mutant 93 (4 and 5 s). The last shows
that the equal verdict of 93 is not an empty one. The driver was also seen to
fail on a list that expects 24 to differ, on a check that gives no verdict,
and on a patch of the wrong unit.

Not done: an invariant (read index at most 16) given to the check by hand,
which might decide 93 on release 1.1. The check runs outside CI and outside
``make signoff``.
