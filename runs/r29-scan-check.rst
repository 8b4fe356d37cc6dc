Run 29: the scan shift check fed only zeros, repaired
=====================================================

The scan shift check (``tests/scan``, ``make scan-shift`` and its
``-broken`` twin) must fail on a netlist with a broken chain. On release
1.3's routed netlist it passed a copy in which the middle flop of chain 4
(``u_warp.point_strips[3]``) had its scan enable tied low. The same break on
chain 3 was caught.

Cause
-----

The testbench kept its patterns in an unpacked array of dynamic arrays
(``bit pattern [CHAINS][]``). The simulator compiles each write to such an
element through a temporary that is never sized, so every write was dropped
and every read returned 0: all ten chains were fed zeros in every run since
the check was written. With a constant input the check tests each chain's
polarity and nothing else. The chain 3 break was caught only because its
flop settled to the value opposite to the zero stream, while chain 4's
flop, holding its own value (its load enable was low), stayed at the value
that the zero stream predicts at its place.

With the patterns stored, the intact netlist failed too (1,765 to 1,937 of
4,261 bits wrong a chain): the simulator turns the kit's flop primitive into
blocking updates, so a bit could pass two flops of a chain on one edge. A
chain of four ``SDFHx1_ASAP7_75t_R`` got 30 of 60 bits wrong with the kit's
model and none with a model that updates on the clock edge without blocking.

Fix
---

The patterns now sit in packed words, one word a cycle, and the testbench
reads them back before it shifts, failing if the walking bits are missing or
the random ones are not about half. ``run_shift.sh`` puts the scan flops of
the netlist copy on ``tests/scan/scan_flop.sv`` (the SDFH function, a
nonblocking update) and fails if it finds none. With the old storage put
back, the read-back fails: ``SCAN FAIL pattern of chain 0 reads back wrong, 0
random ones in 36 bits``.

Results
-------

Every release's routed netlist, on commit ``fbff843``:

=================================  ======  ==========================================
Check                              Result  Figure
=================================  ======  ==========================================
``make final-scan-shift``          pass    release 1.0: 4,224 to 4,225 bits a chain
``make final-scan-shift-broken``   pass    chain 4: 2,854 of 4,225 bits wrong
``make eco-scan-shift``            pass    release 1.1: 4,256 to 4,265 bits a chain
``make eco-scan-polarity-broken``  pass    the reversed reference fails the trace
``make grade-final-scan-shift``    pass    release 1.2: 4,228 to 4,229 bits a chain
``make grade-final-scan-shift-``   pass    chain 4: 2,039 of 4,229 bits wrong
broken
``make lp-final-scan-shift``       pass    release 1.3: 4,260 to 4,261 bits a chain
``make lp-final-scan-shift-``      pass    chain 4: 2,142 of 4,261 bits wrong, where
broken                                     the old check passed
=================================  ======  ==========================================

The chain lengths and polarities in the integration notes of every release
came from the structural trace of the chains, which was sound, so they stand.
The earlier records' statements that every bit was shifted through each chain
(runs 06, 08, 09, 10, 13, 14, 16, 21 and 23, the design review and the integration notes) rest on the zero stream and are
superseded by this run. The four-state reset check runs in the project's
other simulator with its own cell models and is not affected; the sign-off
command's gate-level runs use their own models too. No other Verilator
simulation of the project's netlists with the kit's flop model was looked
at.
