Run 31: make signoff and make handoff from a clean clone of release 1.3
=======================================================================

A clean clone of commit ``cfe2f1a`` was built from scratch with an empty
home folder, the project's build folder a plain folder inside the clone:

::

    git clone /work/main clone && cd clone
    env -i PATH=... HOME=<empty> PYTHON_EXE=... FLOW_HOME=... PDK_ROOT=... make signoff

It took 94 minutes on 15 cores and ended ``signoff: 31 steps passed, 4
failed: latency-figures eco-latency-figures grade-latency-figures
lp-latency-figures``, the four latency checks that stand in
``signoff/pending``. All four sign-off configurations passed:

::

    SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS burrow_rhe_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9 mutants run: 7 caught, 2 survive, 0 wrong outcomes, in 388 s

Each release's equivalence, scan shift (the repaired check of run 29),
four-state reset, floorplan and SLVT checks passed on its routed netlist,
and the pin tables of releases 1.2 and 1.3 matched release 1.1's DEF. Every
final DEF is byte for byte the development build's:

=========  ==================================  ==================
Release    DEF                                 sha256, first 16
=========  ==================================  ==================
1.0        ``build/flow/6_final.def``          9d1e68ea533cccd6
1.1        ``build/eco/markers/6_final.def``   2848f2ca9a2370dc
1.2        ``build/g1250/flow/6_final.def``    a10e7a60fd542016
1.3        ``build/lp/flow/6_final.def``       af53f43b08f753ea
=========  ==================================  ==================

Releases 1.0, 1.1 and 1.2 are therefore unchanged. Release 1.0's detailed
route took 688 s, at the bank 4 and 7 pins as before; the grade and the
low-power version routed in 29 and 33 s.

Then, in the same clone:

::

    make handoff && make handoff HANDOFF_RELEASE=1.2 &&
    make handoff HANDOFF_RELEASE=1.1 && make handoff HANDOFF_RELEASE=1.0

took 17 minutes and passed for every release. For release 1.3 the views
read back against the routed database and the floorplan, the LEF equals
release 1.1's in outline, pins and layers, the hand-off netlist, SPEF and
SDC time within 0.1 ps of the routed database read by the cell tables alone
(setup +33.16 ps at SS, hold +5.52 ps at FF), and the Liberty views give
102 of 102 edges within 2 ps of the block's own timing. Releases 1.2 and 1.1
passed the same checks (102 of 102 edges each), and release 1.0 its own (90
of 90, without the marker outputs).
