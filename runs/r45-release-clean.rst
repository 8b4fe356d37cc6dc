Run 45: make signoff and make handoff from a clean clone of releases 1.5 and 1.6
================================================================================

The issue of releases 1.5 and 1.6 asks for one uninterrupted seven-level run
in a fresh clone of the release commit. A first attempt was started on
2026-12-19 on commit ``875c802`` (with the release runs of both levels); the
machine was shut down while it ran and none of its output survived, so it
decided nothing. This run started on a new machine with no build folder at
all: the file system held 13.6 GB of 252 GB, and no earlier clone or build of
this project was left to free.

Commit ``ada86fa`` was cloned afresh, and in the clone, with an empty home and
only ``PATH``, ``PYTHON_EXE``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TERM`` in the
environment, one shell ran in a row:

::

    make signoff
    make handoff HANDOFF_RELEASE=1.6
    make handoff HANDOFF_RELEASE=1.5
    make handoff HANDOFF_RELEASE=1.4
    make handoff HANDOFF_RELEASE=1.3
    make handoff HANDOFF_RELEASE=1.2
    make handoff HANDOFF_RELEASE=1.1
    make handoff HANDOFF_RELEASE=1.0

A sampler measured the clone's size (``du -sb``) and the file system's use
every 60 s. Beside it ran continuous integration in another clean clone for
its first 24 minutes (34 of 34 steps passed, 1,427 s) and, from 15:42 to
15:54 UTC, the first release run of release 1.5 (run 43), which read the
clone's build folder and wrote its reports into it.

=========================================  ==============  ===========
Part                                       Time            Result
=========================================  ==============  ===========
``make signoff`` (seven releases to GDS,   9,882 s         79 steps passed,
sign-off command on each, project checks)  (164.7 min)     5 failed (latency)
``make handoff HANDOFF_RELEASE=1.6``       41 s            **failed**: no
                                                           release 1.1 LEF
``make handoff HANDOFF_RELEASE=1.5``       242 s           passed
``make handoff HANDOFF_RELEASE=1.4``       209 s           passed
``make handoff HANDOFF_RELEASE=1.3``       228 s           passed
``make handoff HANDOFF_RELEASE=1.2``       248 s           passed
``make handoff HANDOFF_RELEASE=1.1``       252 s           passed
``make handoff HANDOFF_RELEASE=1.0``       218 s           passed
Whole run, 13:01:33 to 16:10:13 UTC        11,320 s        one pass, one
                                           (188.7 min)     step failed
=========================================  ==============  ===========

Disk: the clone grew to a peak of 26.5 GB (26,500,248,164 bytes, its size at
the end), 1.3 GB of it the reports of the release run that wrote into it;
the file system's use rose from 13.6 GB to a peak of 48.2 GB, with the CI
clone beside it.

The run failed
--------------

Release 1.6's hand-off, run first, stopped in its view check: the check
compares the fix's LEF with release 1.1's (``build/eco/markers/views``), and
nothing had made release 1.1's views yet. The hand-offs of releases 1.2, 1.3
and 1.5 make them first; release 1.6's rule did not. In the development build
those views stood already, so the missing prerequisite was not
seen. Commit ``427e348`` gives release 1.6's hand-off the same prerequisite.
It was checked on this clone's build, with release 1.1's views moved aside:
``make handoff HANDOFF_RELEASE=1.6`` at ``427e348`` made release 1.1's SS view
and LEF again (byte for byte the ones moved aside), passed the view check
and the rest of the hand-off in 4 min 37 s (below), and the views moved
aside were put back. On the way, make redid release 1.1's splice and final
steps, whose rules go by file dates and the newer checkout; the final DEF
came out byte for byte the same. A whole clean-clone run of ``427e348`` was
not made: it takes over three hours, more than this session had left.

Release 1.6's hand-off as a fresh clone's first command
--------------------------------------------------------

The same defect, a hand-off that counted on an earlier command's folders,
was then probed from the other end: a fresh clone, an empty home, and ``make
handoff HANDOFF_RELEASE=1.6`` as its first and only command. Each attempt
stopped at the next missing prerequisite, which the next commit gives:

========  ========================================  ==========================================
Commit    Where it stopped                          Mended by
========  ========================================  ==========================================
e3e1a70   at once: no rule for release 1.0's final  ``6fc16a8``: the netlist is made with the
          netlist, which release 1.1's cone step    final database; release 1.5's final
          reads                                     database and GDS get rules that run the
                                                    level's own make
6fc16a8   after building releases 1.0, 1.1, 1.5     ``de48bf9``: the mask list depends on
          and 1.6 (1,016 s): the mask list found    release 1.5's GDS, and failed, as it must,
          no release 1.5 GDS                        on the file it could not read
de48bf9   after the view check and the mask list    ``f523c62``: the hand-off depends on the
          (911 s): no copy of the fix's sources,    fix's copy of the sources
          whose specification it hands off
f523c62   passed in 1,060 s: releases 1.0, 1.1,    -
          1.5 and 1.6 built, hand-off timing
          +35.75 / +4.80 ps, Liberty 102 of 102
========  ========================================  ==========================================

In that last clone the final DEFs of releases 1.0, 1.1, 1.5 and 1.6 are byte
for byte this run's (9d1e68ea533cccd6, 2848f2ca9a2370dc, fff7d9fc3d02d35a,
1ea4dc7370a400bd), and release 1.6's hand-off folder equals this run's file
for file by the checksums of ``MANIFEST.rst``, but for the GDS, which
``scripts/gds_compare.py`` finds equal record for record but for the write
dates of its 251 dated headers.

``make signoff`` builds every one of these files before the hand-offs run,
so none of the three stopped run 45's ``make signoff``; they stop only a
hand-off run on its own.

Sign-off command
----------------

The clone lies outside the project's parent folder, so the lock check had
no lock to read and was not applicable; the release runs (runs 43 and 44)
ran the lock.

::

    SIGNOFF PASS burrow_rhe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_h2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN burrow_rhe_metal (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: 79 steps passed, 5 failed: latency-figures eco-latency-figures grade-latency-figures lp-latency-figures h2-latency-figures

The sign-off command was version 1.6d. Release 1.6's ``[frozen]`` check was
tried again, as the machine's notes ask for every ``tool:`` row, and it
still counts the ten VIA12s on cell pins as M1 changes (``fail layer/M1: 10
changes: _02321_ (VIA12 new at 139.401 28.395) ...``); the row stays in
``signoff/pending``. Each configuration's record check passed against its
row in ``runs/signoff.csv``: 68 of 68 items for six configurations and 69 of
69 for ``burrow_rhe_h2``, so every recorded figure of runs 11, 14, 21, 28,
35, 41 and 42 came out again. As in every earlier run, the command's rtl
check rests 443 to 474 of its 31,645 to 32,737 compare points on 20,000
random cycles (``note: not a full proof``); the project's equivalence check of
each final netlist (``equiv-final`` and the levels' own) proves them.

Layouts
-------

Every final DEF of releases 1.0 to 1.4 is byte for byte the one that run 40
recorded:

================  ==================  ==================
Release           DEF sha256, first   Before (run 40)
                  16 digits
================  ==================  ==================
1.0               9d1e68ea533cccd6    9d1e68ea533cccd6
1.1               2848f2ca9a2370dc    2848f2ca9a2370dc
1.2               a10e7a60fd542016    a10e7a60fd542016
1.3               af53f43b08f753ea    af53f43b08f753ea
1.4 (derivative)  ecae008eca52c24c    ecae008eca52c24c
1.5 (spare base)  fff7d9fc3d02d35a    not recorded
1.6 (metal fix)   1ea4dc7370a400bd    not recorded
================  ==================  ==================

The DEF checksums of runs 41 and 42 were not written down, and their build
folder went with the machine, so releases 1.5 and 1.6 are compared through
their 68 recorded figures (setup, hold, power, cells, wire length and the
rest), which all came out equal. Their checksums above are now on record.

The spare cells: 640 components named ``spare_*``, 16 in each of the 40
islands, stand in every DEF of release 1.5 from the first global placement
to the final one (``3_1_global``, ``3_2_stitch``, ``3_5_detail``, ``4_1_cts``,
``5_2_route``, ``5_3_eco``, ``6_final``). Release 1.6's fix used the same four
spares (``spare_1_5_inv0``, ``inv1``, ``xor``, ``aoi22``), changed and routed
the same 11 nets with no held net released, and its masks that change are
M2 to M5 and V1 to V4 (M1: 0.0000 um2 differ).

Every step
----------

In the order of ``SIGNOFF_STEPS``; the five latency steps fail as listed in
``signoff/pending``, every other step passed:

- Releases 1.0 to 1.4 and the checkers: the steps listed in run 40, all
  passed but the five latency steps; the reuse mutants caught 7 of 9 at
  releases 1.3 and 1.4, with the two listed survivors, as in run 40.
- Release 1.5: spare-signoff-command, spare-equiv-final,
  spare-final-scan-shift, spare-final-fourstate, spare-check-floorplan,
  spare-final-slvt, spare-plan, spare-plan-broken, spare-access,
  spare-access-broken, spare-island-table, spare-island-table-broken,
  spare-fix-paths passed.
- Release 1.6: metal-cases, metal-model-tests, metal-range-end-gates,
  metal-directed, metal-fourstate-rtl, metal-signoff-command (``SIGNOFF
  OPEN``, which the step counts as passed, as the command exits 0 on it),
  metal-equiv-final, metal-chains, metal-chains-broken, metal-scan-shift,
  metal-fourstate-netlist, metal-check-floorplan, metal-slvt, metal-layers,
  metal-layers-broken, metal-fix-paths, masks, masks-broken passed.

Hand-off
--------

Each ``make handoff`` of releases 1.0 to 1.5 built the release's views, read
the GDS and LEF back against the routed database, timed the hand-off
netlist, SPEF and SDC in four fresh one-corner sessions (4 of 4 passed in
each), compared the Liberty views with the block's own timing (102 of 102
edges within 2 ps, 90 of 90 for release 1.0) and listed the folder with
checksums. Release 1.6's, at ``427e348`` on this build: view check passed
(LEF equal to release 1.1's in outline, pins and layers), masks listed,
hand-off timing +35.75 ps setup at SS and +4.80 ps hold at FF (within 0.05
ps of the final summary), Liberty 102 of 102 edges within 2 ps, the list of
views failing on a wrong bank count as it must.

Not done in this run
--------------------

The uninterrupted clean-clone run of a commit with the hand-off fixes
(``make signoff`` and the seven hand-offs, over three hours) did not fit in
the session; the views of this clone were not compared byte for byte with an
earlier build, which the new machine no longer had.
