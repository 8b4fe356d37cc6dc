Run 33: the derivative's tests at half-range 2, its mutants and the reuse premises
==================================================================================

Both locked testbenches judge release 1.4 at half-range 2: release 1.1's
testbench with the level's own cases, and release 1.3's own testbench with
request lists made at half-range 2. ``derivative/gen_cases.py`` builds both
from the level's model by release 1.1's and release 1.3's case builders, run
at half-range 2 (commit ``2eee30a``).

Cases
-----

Release 1.1's case builders fix half-range 3 in each case, so the generator
runs them with every phase at half-range 2. The streams are release 1.1's, and
each case's README says what a plan drawn for the 39-row window reaches with
29 rows: ``backpressure``'s frame 2, for instance, is cut at 13 rows for 400
points, and the workload's third object moves three rows, beyond the five
candidates. Three of release 1.3's builders needed geometry of their own at
six banks (``write_before_read`` with a frame of 22 rows, ``slot_bits`` with
a new warp, ``held_neighbours``), each still guarded by the builder's own
assertions.

``out_of_band`` at half-range 2 first failed in release 1.1's testbench before
any simulation: the model gave the 80 points of row 0 at ``s = -15``, whose
window (rows -29 to -1) holds no frame row, the band row before their strip as
their residency row, while the specification leaves that term of ``T(i)`` out
and the RTL does too. The condition needs ``y + s + V < 0``, which no case at
half-range 3 reaches. ``derivative/03-model.patch`` makes the model wait for no
band row there and adds a model test; the cases were then written again.

Directed case ``band_window`` (review finding D3) puts the warped row 12, 13,
14 and 15 rows from ``y + s`` on either side, each phase from a reset. The
model's trace, checked by ``test_cases.py``, shows the window rule: at 12 rows
all five candidate rows are read; at 13 rows candidate +2 (or -2) is never
read while 800 and 780 points read candidate 0; at 14 rows candidates +-1 and
+-2 on the far side are never read; at 15 rows no point reads a bank or
matches.

Runs
----

================================  ============================================  ==========
Target                            Result                                        Time
================================  ============================================  ==========
``make h2-cases``                 25 cases written again, equal to the          38 s
                                  committed ones
``make h2-model-tests``           model self-tests 25 of 25, case checks 27     30 s
                                  of 27
``make h2-bench``                 13 of 13 (the design file's 12 runs and the   26 s
                                  blanking run), 1001 points per 1000 cycles
``make h2-directed``              model trace 4 of 4, release 1.1's bench 2     37 s
                                  of 2, release 1.3's bench 3 of 3
``make h2-own-bench``             14 of 14, read pulses equal to the model's    38 s
                                  in every run
``make h2-reuse-mutants``         7 of 9 caught, 0 wrong outcomes               6 min 9 s
``make h2-tests-broken``          6 of 6 bad inputs fail as required            2 min 30 s
``make h2-latency-figures``       figures below, the target missed              22 s
================================  ============================================  ==========

Times are from clean build folders with layout jobs running beside them.
``h2-tests-broken`` feeds each target a bad input: a committed result changed,
release 1.1's half-range 3 cases, release 1.3's RTL on ``band_window``, and an
empty survivors list. A transfer in the first cycle after reset is checked in
every run of release 1.1's testbench, which requires the first beats offered
once the ports open to be taken on that edge; a copy of the RTL that delays
``luma_ready`` by one cycle failed both of the ``h2-directed`` runs on it with
``ports not open at edge c + 3`` (copy not kept). Scan shift then reset is
release 1.3's ``scan_shift`` run.

Latency at ``V`` = 14 (review finding D4), from the workload runs of release
1.1's testbench on the level:

==========================================  =========  ============  ==========
Frames                                      Results    Measured      Forced by
                                                                     input order
==========================================  =========  ============  ==========
first frame after reset (band fill)         1,280      113 to 252    16 to 117
later frames, no blanking                   3,840      50 to 193     16 to 117
later frames, 300-cycle blanking            3,840      16 to 117     16 to 117
==========================================  =========  ============  ==========

The first frame waits for 15 band rows instead of 20, so it ends at 252
cycles instead of release 1.3's 300. The requirements' target of at most 17
cycles, constant, is missed as in every release and stays in
``signoff/pending``.

Reuse mutants and premises
--------------------------

The nine locked reuse mutants of release 1.3 ran on the level's RTL with
release 1.3's testbench at half-range 2. Seven are caught; 02
(reset keeps the held flag) and 04 (a decision-cycle write ignored) survive as
at half-range 3 and are listed in ``derivative/mutants/survivors.txt``.
``write_before_read`` at half-range 2 measures a write-to-read distance of
exactly three edges.

Both survivors' reasons rest on two premises, which
``checkers/reuse_premises.sv`` states as assertions bound to every
``rhe_bank``, run with release 1.3's testbench (commit ``7c27ba4``):

================================  =======================================================  ========
Target                            Result                                                   Time
================================  =======================================================  ========
``make lp-premises``              14 of 14 runs; 327,049 reads judged, 133,689 read        37 s
                                  pulses (the bench's count), 190 writes of a held word,
                                  the closest 3 edges ahead of a read; 0 failures
``make h2-premises``              14 of 14 runs, six banks; 245,450 reads, 100,218 read    33 s
                                  pulses, 173 writes of a held word, the closest 3
                                  edges ahead; 0 failures
``make lp-premises-survivors``    mutants 02 and 04 keep all three assertions              65 s
``make premises-broken``          each fault fails its assertion: ``early-issue``          177 s
                                  ``read_word_written``, ``late-write-1`` and
                                  ``late-write-2`` ``held_write_distance``, ``late-read``
                                  ``read_placement``; a run without the checker and a
                                  wrong bank count fail too
================================  =======================================================  ========

Mutant 04 applied together with ``late-write-2`` is caught by
``write_before_read``, which ``late-write-2`` alone passes, so the distance
premise is what hides mutant 04.

Open and unchecked
------------------

- The premises hold on every run of the benches, with no margin on the
  distance premise: the closest write of a held word is exactly three edges
  ahead of a read, in the directed ``write_before_read`` case. They are not
  proved, and the distance premise is judged only in runs that write held
  words (none in workload, stalls, reset, frame, ``res_ready``,
  ``scan_shift``, ``slot_bits`` and ``reset_repeat``).
- ``read_word_written`` checks words written since the reset, not the band
  row; a slot holding an older row's data is left to the testbench.
- The generator reaches into ``lowpower/gen_cases.py`` for three builders at
  six banks, which a change of that file would break.
- No case lets the corrected band term decide a point's cycle, which needs a
  prev stream that lags at a strip start with ``s = -15``.
