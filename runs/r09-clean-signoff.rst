Run 09: make signoff from a clean checkout after the second review
=================================================================

``make signoff`` ran in a fresh clone of commit ``97d3368`` with an empty home
folder. It covered synthesis, the layout to GDS and views, the whole sign-off
command with the record check, and then the project's own checks on the final
netlist. It took 31 minutes on 15 cores. The placement and ECO summaries were
the same as those of run 08, line for line. The sign-off command compared its
figures with ``signoff.csv``, which run 08 had written::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

This run is the first whole sign-off with the testbench's luma pauses in the
backpressure run. Those pauses brought the mutant figures back to those of
runs 06 and 07:

==============================  ====================  ====================
Mutants                         Run 08                Run 09
==============================  ====================  ====================
all logic                       28 of 30              29 of 30
control logic                   16 of 20              17 of 20
==============================  ====================  ====================

The four survivors are the ones that ``tb/README.rst`` explains, each without
effect at the ports: draws 24, 93, 105 and 107.

The project's checks passed, apart from the latency check, which fails as it
must while the target is open, so ``make signoff`` ended in an error:

* equivalence of the final netlist with the RTL: equivalent;
* scan shift through all ten chains; both broken copies failed, the swapped
  wire as a fork of chain 4;
* four-state reset check: passes, and fails on the broken copy;
* floorplan and scan targets: every check passes;
* SLVT share: 3.5%;
* workload at half-ranges 2 and 4: both pass;
* latency from the completing beat: 50 to 300 cycles, against at most 17,
  constant::

   FAIL the latency target is missed; it stands in signoff/pending

The design therefore rebuilds from committed files alone. Its only open
target is the requirements' latency.
