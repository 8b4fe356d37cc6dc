Run 47: all seven releases from a clean clone of 4b177db
========================================================

One uninterrupted pass of ``make signoff`` and the seven hand-offs, on a clean
clone of ``4b177db`` (the document changes of ``0939100`` and the mask check
of ``a7de959``) inside the project's parent folder, so that the lock check
ran, with an empty home folder, its build folder a new folder under
``/var/cache``, 8 threads, on a machine with no earlier build. One shell ran:

::

    make signoff
    make handoff HANDOFF_RELEASE=1.6    # then 1.5, 1.4, 1.3, 1.2, 1.1, 1.0

Beside it, for its first 19 minutes, ran ``.ci/run`` on another clean clone
of the same commit (34 of 34 passed in 1,162 s).

Time and disk
-------------

=====================  ===========================================
Step                   Time
=====================  ===========================================
``make signoff``       7,837 s (130.6 min), from 00:40:15 UTC
hand-off 1.6           242 s
hand-off 1.5           205 s
hand-off 1.4           191 s
hand-off 1.3           200 s
hand-off 1.2           178 s
hand-off 1.1           192 s
hand-off 1.0           188 s
all                    9,234 s (153.9 min), ended 03:14:09 UTC
=====================  ===========================================

The clone's folders peaked at 25.3 GB (sampled every two minutes), and the
file system went from 17.1 GB to a peak of 50.4 GB, both runs included.

``make signoff``
----------------

::

    signoff: 79 steps passed, 5 failed: latency-figures eco-latency-figures grade-latency-figures lp-latency-figures h2-latency-figures

The five failed steps are the latency target in ``signoff/pending``. The
sign-off command (version 1.6d) ended:

::

    SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_h2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN burrow_rhe_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

The lock check passed in each run, and the record check found every recorded
figure again: 68 of 68 on six configurations and 69 of 69 on
``burrow_rhe_h2``. Release 1.6's one open item is the ``tool:`` row (10 VIA12s
on cell pins counted as M1 changes). The mask check that stands in for it
passed in ``make signoff`` and again in release 1.6's hand-off:

::

    MASKS: 8 of 44 layers change: 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing)
    MASKS PASS: the layers that change are exactly the fix's 8: M2 V1 M3 V2 M4 V3 M5 V4

and ``masks-broken`` saw it fail on release 1.6's GDS with one M1 box and on a
change of M2 alone.

Layouts
-------

Every final DEF is byte for byte the one of run 45:

================  ==================
Release           DEF sha256, first
                  16 digits
================  ==================
1.0               9d1e68ea533cccd6
1.1               2848f2ca9a2370dc
1.2               a10e7a60fd542016
1.3               af53f43b08f753ea
1.4 (derivative)  ecae008eca52c24c
1.5 (spare base)  fff7d9fc3d02d35a
1.6 (metal fix)   1ea4dc7370a400bd
================  ==================

Hand-off
--------

Each of the seven hand-offs passed, release 1.6's first. Release 1.6's:
every view check passed, 4 of 4 timing sessions, Liberty views 102 of 102
edges within 2 ps of the block's own timing, and the mask list above. The
specification and interface in each hand-off folder carry the sentences of
``0939100`` (grep of the folders: the retirement floor after a packet, the
held beat's edge, grid rows counted across frames and the workload in every
release; 14 band rows instead of 16 in release 1.4's).
