Run 25: bank reads and writes of the low-power version before layout
====================================================================

Band read reuse (specification, section *Band read reuse*) changes only how
often each bank's read clock pulses. Before the layout, the reads and writes
of the level's RTL on the workload were compared with the reference model's
counts and with release 1.1's clock pulses, and the expected saving was
restated from them.

Release 1.1's pulses come from its sign-off power run (configuration
``burrow_rhe_eco``, the run behind its 47.35 mW), read from the sign-off
command's activity annotation of the workload run::

    python3 scripts/bank_pulses.py build/signoff/burrow_rhe_eco/activity --edge-pj 1.345

The RTL's counts were taken before the layout, from the workload run of
release 1.1's testbench with a bank model that counts each bank's read and
write clock pulses, on release 1.1's RTL (30,199 reads) and on the level's
(14,929 reads, 3,072 writes in both). The level's reference model
(``lowpower/02-model.patch``) counts each bank's reads in issue order under
the reuse rule and writes each band row's 24 words. It was written from the
specification while the first layout ran, and its first version did not
agree (see below); once the read rule was stated, the model and the RTL
agreed bank for bank on every run of the level's own testbench
(``make lp-own-bench``, run 27), and the level's first sign-off power run
(run 26) annotated the same 14,929 read pulses.

=====  ===============  ===========  ===========  ===========  ======
Bank   Release 1.1      Model        Model        RTL read     Writes
       read pulses      requests     real reads   pulses
=====  ===============  ===========  ===========  ===========  ======
0      3,480            3,481        1,691        1,691        384
1      3,796            3,797        1,851        1,851        384
2      4,100            4,101        2,012        2,012        384
3      4,392            4,393        2,172        2,172        384
4      4,076            4,077        2,027        2,027        384
5      3,764            3,765        1,879        1,879        384
6      3,450            3,451        1,728        1,728        384
7      3,133            3,134        1,569        1,569        384
all    30,191           30,199       14,929       14,929       3,072
=====  ===============  ===========  ===========  ===========  ======

The annotation gives each net's toggle rate to six digits, so release 1.1's
column is within one pulse a bank of the bench's own count (30,199, made by
counting at the bank model of release 1.1's RTL). Writes are the same in
both releases: 3,072 pulses, 128 band rows of 24 words.

The plan counted 31,106 reads, one for each valid candidate. The RTL has
read nothing since release 1.0 for a point whose candidate 0 fails on its
row, since such a point has no match, and the model's first version, written
from the specification, missed that rule and counted 31,106 requests. The
level's specification now states it (``lowpower/03-doc.patch``), and the
model follows it. Of the 30,199 requests, 15,270 (50.6%) are skipped; the
frame case skips 50.1% and the outer strip case 52.7%.

Expected saving
---------------

The bank's Liberty charges 1.345 pJ on each edge of ``rclk`` and of
``wclk``, so 2.69 pJ a pulse. The power run's window is 5,931 cycles of 941
ps (5,581 ns), reset and drain included, where the plan used the 5,533
cycles of the bench's figure.

=======================  ============  ============  ==========
Figure                   Release 1.1   Release 1.3   Change
=======================  ============  ============  ==========
Read pulses              30,191        14,929        -15,262
Reads, mW                14.55         7.20          -7.36
Write pulses             3,072         3,072         0
Writes, mW               1.48          1.48          0
=======================  ============  ============  ==========

The saving is therefore 7.36 mW, not the plan's 7.9 mW (design review, P3),
because release 1.1 already made fewer and sparser reads than the plan's
count. Release 1.1's 47.35 mW less 7.36 mW gives an estimate of 39.99 mW
for release 1.3 before any change in the logic and its clock, 0.51 mW under
the goal of 40.5 mW. Run 26 measured 39.77 mW, with the banks' group 7.30 mW
lower.

Not checked here
----------------

The counts are those of the workload. A stream whose warp moves by more than
one column a point repeats fewer words and saves less, which no case
measures in mW.
