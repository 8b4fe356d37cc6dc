Run 18: make signoff and make handoff from a clean clone of release 1.1
======================================================================

A clean clone of commit ``cf2deab`` (release 1.1) ran ``make signoff``, then
``make handoff`` and ``make handoff HANDOFF_RELEASE=1.0``, with an empty home
folder and a plain build folder, beside the release run 17.

``make signoff`` took 49 minutes on 15 cores::

   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   signoff: 16 steps passed, 2 failed: latency-figures eco-latency-figures

Release 1.0's final DEF is byte for byte that of run 13 (``9d1e68ea...``) and
release 1.1's that of run 14 (``2848f2ca...``), and both record checks
passed. Every project check passed on both netlists but the two latency
checks, which fail as listed with the same figures in both releases.

``make handoff`` built release 1.1's views in ``build/handoff`` in 4.6
minutes and ``make handoff HANDOFF_RELEASE=1.0`` release 1.0's in
``build/handoff-1.0`` in 4.0 minutes. Both passed every check:

==========================================  ======================  ======================
Check                                       Release 1.1             Release 1.0
==========================================  ======================  ======================
GDS and LEF read back (``check-views``)     every check passed      every check passed
Hand-off setup at SS, summary / fresh       +86.40 / +86.46 ps      +86.30 / +86.32 ps
Hand-off hold at FF, summary / fresh        +8.60 / +8.61 ps        +8.50 / +8.54 ps
Liberty edges within 2 ps of the block      102 of 102              90 of 90
==========================================  ======================  ======================

Release 1.1's twelve more Liberty edges are the clock-to-output arcs of
``res_data[36]`` and ``res_data[37]`` at three corners.
