Release 1.6 range-end fix
=========================

Release 1.6 gives a point whose best candidate lies at an end of the search
range (``kb = -H`` or ``kb = +H``) zero confidence. Such a minimum may lie
beyond the range, so its parallax is a bound, and before the fix the filter
stepped toward it at full confidence. The match flag, the census, the
no-match rules and the choice of the best candidate's entry stay as they are:
the point still takes ``r0`` and ``w0`` from candidate ``kb``'s entry, the
filter takes no step (``r1 = r0``), and ``w1`` follows the weight rule at
``conf = 0``. A minimum beside an invalid neighbour inside the range keeps
its confidence. The fix is made in metal only on release 1.5's routed
database. Its sources are release 1.5's copy with the patches of this folder
applied in name order (``make metal-src``, in ``build/metal/src``):

=====================  ==========================================================
Patch                  Contents
=====================  ==========================================================
``01-rtl.patch``       ``rtl/rhe_search.sv``: ``s4_score`` is zero when
                       ``s3_best_offset`` is ``+H`` or ``-H``, at the select
                       that already zeroes it for a point without a match
``02-model.patch``     ``model/`` and ``tests/test_model.py``: the rule in
                       ``search``, ``range_end_rule=False`` for the earlier
                       rule, and ``range_end_changes``, which counts the points
                       that the rule changes on a stream and how far ``r1`` and
                       ``h`` move, with their model tests
``03-doc.patch``       ``doc/spec.rst`` (section *Search*) and
                       ``doc/interface.rst``: the rule, and that a minimum
                       beside an invalid neighbour is left as it is
``04-doc-release``     ``doc/spec.rst``: release 1.6 in the introduction
``.patch``
=====================  ==========================================================

``make metal-design`` then copies the level's cases over the copy's
``tests/cases`` (``scripts/h2_cases.py``, which fails on a case made for
another half-range, and ``sizes/`` for the workloads at half-ranges 2 and 4)
and writes ``build/metal/design.json``, the project's description with its
paths into the copy. The patches touch ``doc/spec.rst`` in section
*Search* and in the introduction after release 1.5's paragraph, so they apply
on top of release 1.5's document patch.

The RTL change
--------------

The condition compares ``s3_best_offset`` with ``+H`` and ``-H`` at its own
width, so it holds at every half-range. The select it enters is fed by
``s3_match``, an early signal, so the score's data path is not lengthened.
``s4_score`` is the only register that can carry the rule, because the
filter's gain product and weight rule read it in the next stage, while later
registers of the score reach only the result word.

At ``H = 3`` the register has three bits and holds 3 or -3 exactly when bit 0
is set and bits 2 and 1 differ, so the metal fix can use the two-gate form
``b0 & (b2 ^ b1)``. The registers of the search have no reset, so the form and
the compare must agree on every value, including -4, which no point reaches.
``make metal-range-end-gates`` forces the register of the level's
``rhe_search`` to each of its eight values in the simulator, with a matched
point of best cost 2 and runner-up 9 (score 21), and requires ``s4_score`` to
be zero exactly where the two-gate form is 1:

========  ======  ============  ==============
Offset    Value   ``s4_score``  Two-gate form
========  ======  ============  ==============
``000``   0       21            0
``001``   1       21            0
``010``   2       21            0
``011``   3       0             1
``100``   -4      21            0
``101``   -3      0             1
``110``   -2      21            0
``111``   -1      21            0
========  ======  ============  ==============

On release 1.5's RTL the same check fails at 3 and -3.

Test cases
----------

Two testbenches judge the level, both unchanged: release 1.1's testbench
(``tb/burrow_rhe_tb.sv`` of the copy), which checks every result word and its
cycle against the reference model's, and release 1.3's own testbench
(``lowpower/bench``), which checks the read clock pulses of every bank and every
served word and result. Their cases were made with the rule of release 1.5,
so the level has cases of its own, written by ``gen_cases.py`` from the
level's model:

=================  ============================================================
Folder             Contents
=================  ============================================================
``cases/``         release 1.1's cases built by release 1.1's case builders
                   with the level's model, the back-end unit vectors, and the
                   directed cases ``range_end_conf_min_0`` and
                   ``range_end_conf_min_96``
``sizes/``         the workloads at half-ranges 2 and 4
``own_cases/``     release 1.3's bank request lists and directed cases
``faults/``        a copy of the fix that zeroes every minimum beside a cost of
                   17, on which the directed cases must fail
=================  ============================================================

Each folder's ``README.rst`` describes its cases. The directed cases put the
best candidate at -3 and +3, at 0 on the first and last grid rows with the
outer neighbour outside the frame, and at +2 beside the band window's end,
with ``conf_min`` 0 in one case and 96 in the other. They run on both
testbenches as ``+test=frame +case=NAME``, as the six-bank derivative's
``band_window`` does. The sign-off configuration takes them as extra benches,
which its coverage and mutant checks run; its bench check runs the twelve runs
of the level's design file.

Running the tests
-----------------

Run ``make metal-design`` first. Every target below writes into
``build/metal/tests`` or ``build/metal/checks`` and prints its progress.

=========================  =================================================  ========
Target                     Run                                                Time
=========================  =================================================  ========
``metal-cases``            writes every case again and fails where the        2 min
                           committed files or the figures below differ
``metal-model-tests``      the copy's model self-tests                        5 s
``metal-range-end-gates``  the compare against its two-gate form, above       5 s
``metal-bench``            release 1.1's testbench, the twelve runs of the    40 s
                           level's design file and the blanking run
``metal-directed``         the directed cases on both testbenches, then on    2 min
                           release 1.5's RTL and on the fault, where release
                           1.1's testbench must fail every run
``metal-own-bench``        release 1.3's testbench: its twelve sign-off runs  1 min
                           and its two own runs
``metal-unit-back``        the back-end unit bench from six seeds             40 s
``metal-sizes``            the workload at half-ranges 2 and 4                1 min
``metal-fourstate-rtl``    the four-state reset check with the level's reset  10 s
                           case
``metal-tests-broken``     each target above on a bad input, which it must    5 min
                           fail
=========================  =================================================  ========

``make metal-tests`` runs all but the last. The times were taken on the
development machine with other jobs running.

On release 1.5's RTL the directed runs fail at the first range-end point,
where the RTL gives the base confidence and the case expects 0
(``range_end_conf_min_0``, result 89: ``conf 128``, expected ``conf 0``). On
the fault they fail at result 0, the first point of grid row 0, where the
fault gives ``conf`` 0 and the case expects 248.

Bad inputs
----------

``make metal-tests-broken`` runs each target on a bad input and requires the
failure named here:

=========================  ===========================================  ==========================================
Target                     Bad input                                    Failure
=========================  ===========================================  ==========================================
``metal-cases``            committed cases with one result changed      the committed cases differ
``metal-model-tests``      the level's tests on release 1.5's model     ``test_search_range_end`` fails
``metal-range-end-gates``  release 1.5's RTL                            3 and -3 disagree with the gate form
``metal-bench``            release 1.5's RTL, workload run              BENCH FAIL
``metal-own-bench``        release 1.5's RTL                            BENCH FAIL in the workload run
``metal-unit-back``        release 1.5's RTL                            a seed fails
``metal-sizes``            release 1.5's RTL                            BENCH FAIL at half-range 2 or 4
``metal-fourstate-rtl``    release 1.5's RTL                            the four-state check fails
=========================  ===========================================  ==========================================

Model figures
-------------

The table gives, for every case, the points that the rule changes and how far
``r1`` (scale 2^-10) and ``h`` (mm) move. ``range end`` counts the matched
points whose best candidate is -H or +H. ``changed`` counts the results that
differ when the model runs the case's streams under both rules, and the
``r1`` and ``h`` columns give the largest and the mean absolute change over
those results. The ``fed`` columns compare the case with the same case built
under release 1.5's rule, whose later bands carry release 1.5's results, so
they also count the points that a changed entry moves in the next frame. The
generator writes the table with the cases.

.. begin generated figures

=====================  ======  =======  =========  =======  ======  =======  =====  =======  ===========  ==========  ===========  =========  ==========
case                   points  matches  range end  changed  r1 max  r1 mean  h max  h mean   fed changed  fed r1 max  fed r1 mean  fed h max  fed h mean
=====================  ======  =======  =========  =======  ======  =======  =====  =======  ===========  ==========  ===========  =========  ==========
workload               5120    4800     221        221      260     76.3     846    281.9    430          319         67.8         1326       258.3
stalls                 2880    2880     130        130      309     100.0    1001   304.0    266          309         87.5         1001       260.5
reset                  2880    2640     49         49       147     47.1     669    209.9    60           147         46.7         669        207.4
frame                  7680    7280     60         60       126     42.1     512    136.4    98           126         39.8         512        133.0
strip_bottom           2880    2520     56         56       175     57.3     1116   334.4    107          175         53.2         1116       307.2
out_of_band            4800    1335     29         29       103     46.2     481    204.7    30           103         44.7         481        198.0
packet_errors          7680    7680     158        158      169     70.7     674    302.5    880          243         25.4         861        109.7
extremes               7680    3218     153        153      1673    624.4    65535  21461.6  159          1673        619.9        65535      21489.0
backpressure           6880    6033     161        161      140     47.3     669    219.4    291          143         43.5         669        200.1
outer_strip            23040   16022    599        599      173     45.5     372    98.0     774          178         44.3         372        95.2
h2_workload            3840    3600     402        402      261     64.7     993    220.6    643          420         70.4         1638       248.4
h4_workload            3840    3600     130        130      262     99.2     998    348.9    232          323         85.3         1542       305.2
range_end_conf_min_0   3840    3668     320        320      310     78.8     1490   336.7    756          385         65.0         1850       276.3
range_end_conf_min_96  3840    3668     358        358      246     68.2     1060   291.2    717          331         62.9         1292       268.3
=====================  ======  =======  =========  =======  ======  =======  =====  =======  ===========  ==========  ===========  =========  ==========

.. end generated figures

On the workload, 221 of the 5,120 results change, all of them at a range
end: ``r1`` moves by at most 260 (0.25 in ratio) and 76 on average, and ``h``
by at most 846 mm and 282 mm on average. With the band fed back, 430 results
differ, and ``h`` moves by at most 1,326 mm. The largest changes of
``extremes`` come from its frames with scales of 65535, where ``h`` saturates
under one rule or both.

Not checked here
----------------

These targets judge the RTL and the model. The metal fix itself (its netlist
against the patched RTL's synthesis, its timing and the bench on its
netlist) is judged by the level's sign-off. The sign-off command's mutant
check, which runs the extra benches, has not been run on the level, and
release 1.3's testbench is not required to fail on release 1.5's RTL in the
directed runs, only release 1.1's.
