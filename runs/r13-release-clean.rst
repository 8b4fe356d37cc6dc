Run 13: make signoff and make handoff from a clean clone of release 1.0
=======================================================================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit
``913fe00`` with an empty home folder and the default thread counts. The clone
rebuilt the layout of runs 11 and 12: its final DEF is byte for byte the one
that those runs judged, and its final summary gives the same figures (45,312
cells; +86.3 ps setup at SS and +8.5 ps hold at FF by the cell tables alone).

``make signoff`` took 30 minutes. The sign-off command compared its figures
with ``signoff.csv``::

   PASS  record       68 of 68 items passed, 0 s
   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The project's checks on the final netlist followed:

* equivalence of the final netlist with the RTL: equivalent (exit 0);
* scan shift through all ten chains, of 1,039 and 1,040 flops, chains 3, 6
  and 9 not inverted; both broken copies failed, the swapped wire as a fork of
  chain 4;
* four-state reset check: passes, and fails on the broken copy;
* floorplan and scan targets: every check passes, the banks' pin columns
  midway between M5 tracks included;
* SLVT share: 1.9%;
* workload at search half-ranges 2 and 4: both pass;
* latency, from the workload runs with and without a blanking gap: 16 to 117
  cycles in steady state, 113 to 300 in the first frame, against at most 17,
  constant::

   FAIL the latency target is missed; it stands in signoff/pending

so ``make signoff`` ended in an error, as it must while that target is open.

``make handoff`` took 3 minutes and passed every check it makes::

   Cell to fill with the bank layout: fakeregfile_128x64 (8 instances,
   8.360 x 33.600 um, origin 0 0)
   Every view check passed
   handoff check: 4 sessions passed, 0 failed
   views: 90 passed, 0 failed (arcs and edges, at most 2 ps apart)

The hand-off timing check read +86.32 ps of setup at SS and +8.54 ps of hold
at FF in fresh sessions of the open timer, within 0.04 ps of the final
database. Release 1.0 therefore rebuilds from committed files alone, and its
only open target is the requirements' latency.
