Run 07: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit ``f6bef8a`` with an empty
home folder: synthesis, the layout to GDS and views, the whole sign-off
command with the record check, then the project's own checks on the final
netlist. It took 33 minutes on 15 cores.

The layout came out with the same figures as runs 04 and 06, and the
sign-off command compared its figures with ``signoff.csv``::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS burrow_rhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every project check passed except the latency check, which fails as it must
while the target stands open, and so ends ``make signoff`` with an error::

   SCAN PASS
   FOURSTATE PASS
   FAIL the latency target is missed; it stands in signoff/pending

The broken copies of the scan and four-state checks failed as expected in the
same run. The design therefore rebuilds from committed files alone, and its
only open target is the latency of the requirements.
