Run 16: make signoff and make handoff from a clean clone of d2e6d49
===================================================================

A clean clone of commit ``d2e6d49``, the commit of the release run 15, ran
``make signoff`` and then ``make handoff`` with an empty home folder, the
build folder a plain one.

``make signoff`` built release 1.0 from the RTL and then the ECO of release
1.1 on it, and ran both sign-off configurations and the project's checks on
both final netlists. It took 49 minutes on 15 cores, of which the detailed
route of release 1.0 took 10 (with a CI run beside it) and the ECO's stages
about 40 seconds together::

   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS burrow_rhe_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   signoff: 16 steps passed, 2 failed: latency-figures eco-latency-figures

Both final DEFs are byte for byte the ones of the working build: release
1.0's has the checksum of run 13 (``9d1e68ea...``), and release 1.1's that of
run 14 (``2848f2ca...``). Both record checks passed against
``signoff.csv``. The project's checks passed on both netlists (equivalence,
scan shift, four-state reset, floorplan, SLVT share of 1.9%, other sizes),
the chain trace of release 1.1 found chain 9 at 1,048 flops and every chain
with release 1.0's polarity, and both latency checks failed as listed, with
the same figures.

``make handoff`` failed at once, in the view check::

   TypeError: Report.__init__() missing 1 required positional argument: 'skipped'

The view check shares its report with the floorplan check, which had gained
a list of checks to leave unjudged after the hand-off views of run 14 were
last built. Commit ``cf2deab`` makes that list optional; ``make handoff`` and
``make handoff HANDOFF_RELEASE=1.0`` then passed in the working build, and
runs 17 and 18 repeat the release run and the clean clone on that commit.
