Run 23: make signoff and make handoff from a clean clone of 17f39d2
===================================================================

A clean clone of release 1.2's commit ``17f39d2`` was built with an empty
HOME and only the tool paths in the environment, first ``make signoff``,
then ``make handoff`` for releases 1.2, 1.1 and 1.0, one after the other, on
8 threads. CI ran on another clean clone of the same commit for the first
twenty minutes (22 steps passed, 0 failed, 1,252 s).

``make signoff`` built release 1.0 from the checkout to GDS, the ECO of
release 1.1 on it and the grade, and ran the three sign-off configurations
and the project's checks on each, in 4,383 s (73 minutes)::

   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burrow_rhe_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == latency-figures FAILED
   == eco-latency-figures FAILED
   == grade-latency-figures FAILED
   signoff: 23 steps passed, 3 failed: latency-figures eco-latency-figures grade-latency-figures

Each configuration's record check matched ``runs/signoff.csv`` (68 of 68
items). The three final DEFs are byte for byte those of the development
build, so the flow changes of release 1.2 (the grade's settings files, the
optional pin table and bank track block, the moved SLVT procedures and the
reset bound's variable) leave releases 1.0 and 1.1 as they were:

==========  ====================  =====================================
Release     Final DEF, sha256     Same as
==========  ====================  =====================================
1.0         ``9d1e68ea533cccd6``  runs 11 to 18
1.1         ``2848f2ca9a2370dc``  runs 14 to 18
1.2         ``a10e7a60fd542016``  runs 21 and 22
==========  ====================  =====================================

Release 1.0's detailed routing took 704 s, most of it at the pins of banks 4
and 7 as before; the grade's took 30 s. On each release the equivalence
check, the scan shift, the four-state reset check, the floorplan check and
the SLVT share passed, and on the grade the pin table matched release 1.1's
final DEF. The latency checks fail on all three releases, as listed in
``signoff/pending``: the requirements' 17 cycles, constant, cannot be met at
one point per cycle.

``make handoff`` then built and checked each release's views in its own
folder, every run passing:

=========  =======  ============================================================
Release    Time     Checks
=========  =======  ============================================================
1.2        274 s    views read back, the LEF equal to release 1.1's in outline,
                    191 pins and layers; hand-off timing setup +21.85 ps at SS,
                    hold +4.69 ps at FF; Liberty 102 of 102 edges within 2 ps
1.1        246 s    views read back; hand-off timing in four sessions; Liberty
                    102 of 102 edges within 2 ps
1.0        261 s    views read back; hand-off timing in four sessions; Liberty
                    90 of 90 edges within 2 ps
=========  =======  ============================================================

Release 1.2 is therefore commit ``17f39d2``, released by run 22 and rebuilt
here. It is not signed off while the latency target stays open.
