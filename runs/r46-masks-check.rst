Run 46: the mask check of release 1.6 made able to fail
======================================================

``make masks`` stands in for the ``[frozen]`` item ``layer/M1`` of release
1.6, which the sign-off command cannot judge for a fix in metal (the
``tool:`` row in ``signoff/pending``). Until ``a7de959`` the mask comparison
printed the layers that changed and exited 0 whatever they were, so it could
not fail on the change it stands in for. From ``a7de959`` on, ``make masks``
passes ``--changes M2 V1 M3 V2 M4 V3 M5 V4`` (the level's ``METAL_LAYERS``) to
``scripts/mask_layers.py``, which fails unless the drawing layers that change
are exactly those.

The machine was new: no build folder was left. The layouts of releases 1.5 and
1.6 were rebuilt from the committed files (``make masks`` on ``77b8079``, 8
threads; synthesis, the base's layout, the fix and both GDS files in 135 s),
and the runs below were made on them with the files that ``a7de959`` and
``4b177db`` commit.

The rebuilt layouts
-------------------

==============================  ==================  ==============================
DEF                             SHA-256, first 16   Against run 45
==============================  ==================  ==============================
release 1.5, ``6_final.def``    fff7d9fc3d02d35a    byte for byte
release 1.6, ``6_final.def``    1ea4dc7370a400bd    byte for byte
==============================  ==================  ==============================

The mask check
--------------

``make masks`` (release 1.5's GDS against release 1.6's):

::

    layer 19/0 M1 drawing: same, 0.0000 um2 differ (0.0 s)
    layer 20/0 M2 drawing: changes, 0.3441 um2 differ (0.0 s)
    ...
    layer 50/0 M5 drawing: changes, 0.7462 um2 differ (0.0 s)
    MASKS: 8 of 44 layers change: 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing)
    MASKS PASS: the layers that change are exactly the fix's 8: M2 V1 M3 V2 M4 V3 M5 V4

``make masks-broken``, every case with the exit status that it must have:

===================================================  ==========================================================
Case                                                 Outcome
===================================================  ==========================================================
a file that is not GDS                               ``MASKS FAIL: ... does not start with a GDS HEADER record``
two copies of release 1.5's GDS                      ``MASKS: 0 of 44 layers change``
release 1.5's GDS with one box on M2                 ``MASKS: 1 of 44 layers change: 20/0 (M2 drawing)``
release 1.6's GDS with one box on M1, checked        ``MASKS FAIL: layers that change outside the fix's layers:
against the fix's layers                             19/0 (M1 drawing)``, exit 1
release 1.5's GDS with one box on M2, checked        ``MASKS FAIL: layers of the fix that do not change: V1
against the fix's layers                             (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4
                                                     (45/0), M5 (50/0)``, exit 1
===================================================  ==========================================================

The box is 0.500 x 0.018 um at (10.0, 10.0) in the top cell. On release 1.6's
GDS the M1 box is the only change outside the fix's layers, and the check
names it.

What the check covers and what it does not: it compares the merged shapes of
each layer flat, so it fails on an M1 wire and on a VIA12 enclosure that
reaches past the M1 pin below it, and it does not look at text labels. It is
the check that fails on such a change while the ``[frozen]`` M1 item stands
open, since a new M1 change would only add to that open item.

The level's sign-off
--------------------

::

    make metal-signoff-command     # signoff run signoff/burrow_rhe_metal.toml -j 8

signoff 1.6d, 8 threads, nothing else running, 659 s, exit code 0:

::

    SIGNOFF OPEN burrow_rhe_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    OPEN  frozen       15 of 16 items passed
            fail layer/M1: 10 changes: _02321_ (VIA12 new at 139.401 28.395), _02322_ (VIA12 new at 145.989 19.251), ...
    PASS  lock         3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       68 of 68 items passed
    figures: ... power_mw=40.055 period_ns=0.941 setup_slack_ns=0.042426 hold_slack_ns=0.004459 ...

The ``tool:`` row was tried again, as the machine's notes ask: version 1.6d
still counts the 10 VIA12s on cell pins as M1 changes, as in runs 42, 44 and
45. Every one of the 68 recorded figures equals run 42's row in
``signoff.csv``. The run was made without ``--record``, so that row is
unchanged.
