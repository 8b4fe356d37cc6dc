Run 40: make signoff and make handoff from a clean clone of release 1.4
=======================================================================

Review finding F2 asked for one uninterrupted five-level run with its
duration and disk use. Before it, the earlier clean clones of this
project (``clone-r36``, ``clone-ci11``, 21.8 GB), their empty homes and five
trial build folders of the development build (``lp_t1``, ``lp_t2``,
``lp_t3``, ``lp_fpcheck``, ``h2_east``, 4.1 GB) were deleted; nothing else was
touched. The file system then held 35 GB of 252 GB.

The release commit ``ce08514`` was cloned afresh, and in the clone, with an
empty home and only ``PATH``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT`` in
the environment, one shell ran in a row, with nothing else running on the
machine:

::

    make signoff
    make handoff HANDOFF_RELEASE=1.4
    make handoff HANDOFF_RELEASE=1.3
    make handoff HANDOFF_RELEASE=1.2
    make handoff HANDOFF_RELEASE=1.1
    make handoff HANDOFF_RELEASE=1.0

A sampler measured the clone's size (``du -sb``) and the file system's use
every 60 s.

=========================================  ==============  ===========
Part                                       Time            Result
=========================================  ==============  ===========
``make signoff`` (five releases to GDS,    6,914 s         48 steps passed,
sign-off command on each, project checks)  (115 min)       5 failed (latency)
``make handoff HANDOFF_RELEASE=1.4``       265 s           passed
``make handoff HANDOFF_RELEASE=1.3``       275 s           passed
``make handoff HANDOFF_RELEASE=1.2``       272 s           passed
``make handoff HANDOFF_RELEASE=1.1``       242 s           passed
``make handoff HANDOFF_RELEASE=1.0``       282 s           passed
Whole run, 06:50:58 to 09:08:28 UTC        8,250 s         one pass
                                           (137.5 min)
=========================================  ==============  ===========

Disk: the clone grew to a peak of 18.8 GB (18,815,060,671 bytes, also its
size at the end, since nothing is deleted on the way); the file system's use
rose from 39.8 GB at the start to a peak of 58.6 GB.

Sign-off command
----------------

::

    SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_h2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 48 steps passed, 5 failed: latency-figures eco-latency-figures grade-latency-figures lp-latency-figures h2-latency-figures

Each configuration's record check passed against its row in
``runs/signoff.csv`` (68 of 68 items for the first four, 69 of 69 for
``burrow_rhe_h2``).

Layouts
-------

Every final DEF of the clone is byte for byte the development build's, so
releases 1.0 to 1.3 are unchanged and release 1.4 is run 35's layout:

================  ==================
Release           DEF sha256, first
                  16 digits
================  ==================
1.0               9d1e68ea533cccd6
1.1               2848f2ca9a2370dc
1.2               a10e7a60fd542016
1.3               af53f43b08f753ea
1.4 (derivative)  ecae008eca52c24c
================  ==================

Every step
----------

In the order of ``SIGNOFF_STEPS``; the five latency steps fail as listed in
``signoff/pending``, every other step passed:

- Release 1.0: signoff-command, equiv-final, final-scan-shift,
  final-scan-shift-broken, final-fourstate, fourstate-broken,
  check-floorplan, final-slvt, sizes passed; latency-figures failed.
- Release 1.1: eco-signoff-command, eco-equiv-final, eco-scan-shift,
  eco-scan-polarity-broken, eco-fourstate-netlist, eco-check-floorplan,
  eco-slvt passed; eco-latency-figures failed.
- Release 1.2: grade-signoff-command, grade-pins, grade-equiv-final,
  grade-final-scan-shift, grade-final-fourstate, grade-check-floorplan,
  grade-final-slvt passed; grade-latency-figures failed.
- Release 1.3: lp-signoff-command, lp-pins, lp-equiv-final,
  lp-final-scan-shift, lp-final-fourstate, lp-check-floorplan,
  lp-final-slvt, lp-reuse-mutants (7 of 9 caught, 2 listed survivors)
  passed; lp-latency-figures failed.
- Release 1.4: h2-signoff-command, h2-outline, h2-equiv-final,
  h2-final-scan-shift, h2-final-fourstate, h2-check-floorplan,
  h2-final-slvt, h2-reuse-mutants (7 of 9, 2 listed survivors),
  h2-random-x, h2-random-x-broken, h2-pin-table, h2-pin-table-broken
  passed; h2-latency-figures failed.
- Checkers: lp-premises, lp-premises-survivors, h2-premises,
  premises-broken (every fault caught by its assertion; release 1.4 without
  patch 04 fails ``bank_select_in_range`` 136 times), h4-bank-select
  (ten banks: 40 failures without the fix, none with it) passed.

Every equivalence check of a final netlist against its RTL ended equivalent,
and every scan shift check passed on its routed netlist.

Hand-off
--------

Each ``make handoff`` built the release's views, read the GDS and LEF back
against the routed database (release 1.4: six bank instances in the GDS,
footprints and orientations as in the DEF; releases 1.2 and 1.3: LEF pins
equal to release 1.1's, 191 of 191), timed the hand-off netlist, SPEF and SDC
in fresh one-corner sessions (release 1.4: setup +30.05 ps at SS, hold +4.19
ps at FF, as the integration notes give), compared the Liberty views with the block's own
timing (102 of 102 edges within 2 ps for releases 1.1 to 1.4, 90 of 90 for
release 1.0), and listed the folder with checksums in ``MANIFEST.rst``, which
fails, as it must, when given a wrong bank count. Release 1.4's list is
``r40-manifest-1.4.rst``.

The clone's views were compared with the development build's hand-off
folders by ``scripts/handoff_manifest.py --compare``. The LEF, the three
Liberty views, the netlist, the SPEF and both SDC files are byte for byte
equal in all five releases. The GDS files differ only in the write dates of
their library and structure headers: ``scripts/gds_compare.py`` reads both as
GDS records and finds every other record equal (release 1.4: 6,092,511
records, 248 dated headers), and fails on release 1.3's GDS against release
1.4's and on a file that is not GDS. The notes ``integration.rst`` of releases
1.2, 1.3 and 1.4 differ because the development build's folders were made
before the notes last changed.

Not in this run: CI (run afterwards on a clean clone of the commit that adds
this record, see the README).

Other runs of this work, all on the development build: the premise and bank
select runs of run 37, the release runs 38 and 39, one ``make handoff
HANDOFF_RELEASE=1.4`` before the release commit to try the list step (4 min
23 s, passed), ``make h2-pin-table`` and ``h2-pin-table-broken`` (passed,
and failed on release 1.3's DEF as they must), and ``make h2-small-picture``.
