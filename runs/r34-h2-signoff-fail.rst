Run 34: first whole sign-off of the derivative, failed in coverage
==================================================================

The first whole run of ``signoff/burrow_rhe_h2.toml`` with both testbenches
(``signoff run signoff/burrow_rhe_h2.toml -j 8 --record``, on the layout of
run 32 and the cases of commit ``2eee30a``) ended:

::

    ERROR coverage     1 of 2 items passed, 453 s
            error run: run test=slot_bits,case_dir=own_cases,release_cases=cases of burrow_rhe_lp_tb
            does not pass: BENCH FAIL: banks: phase 0 bank 0 read 10: word 18, the model reads word 32
            for point 160 (1007 failures in all)
    SIGNOFF FAIL burrow_rhe_h2 (not signed off): 27 passed; failed: coverage

Every other check passed, among them bench, mutants, gatesim, power (33.63 mW)
and ir. The same run of release 1.3's testbench passed in ``make
h2-own-bench``. The sign-off command builds the testbench with random values
for every X of the RTL (``--x-initial unique --x-assign unique``) and runs it
from a seed. Built that way by hand, ``slot_bits`` failed from seeds 1 and 2
and passed from 3; random initial values alone passed from both seeds, random
values for X assignments alone failed from both. The RTL holds no explicit X,
so the X came from a select beyond the end of a vector.

Cause
-----

The warp reduces candidate 0's band count by the band rows once. That
suffices for a point with a valid centre row, whose window offset is at most
``V`` rows, but a point without one can bring a raw count beyond the band.
At six banks (``BAND_ROWS`` 30, five count bits) the count then reaches 30 or
31, the rotation taken from it reaches 6 or 7, and the bank map selects the
request bit and word of bank 6 or 7 from vectors of six. The RTL leaves that
select undefined, so such a point read a bank at random in simulation, while
the specification says that a point whose candidate 0 fails reads nothing. At
eight banks the same counts give a rotation of at most 7, which names a bank,
so releases 1.0 to 1.3 never reach it. At half-range 4 (ten banks) the
rotation can pass the last bank too. The equivalence checks accept any
netlist value where the RTL is undefined, and release 1.1's testbench compares
results only, which the stray read leaves right, so only release 1.3's
testbench, which counts every read pulse, saw it, and only with random X.

Fix
---

``derivative/04-rtl-band-count.patch`` gives a point without a valid centre
row the band count 0, so every rotation names one of the six banks. The
change is in ``rhe_warp.sv`` alone and leaves every point with a valid centre
row as it was. With it, ``slot_bits`` and ``band_window`` pass from seeds 1
to 3 with random X (``make h2-random-x``), and ``make h2-random-x-broken``
requires ``slot_bits`` to fail on the RTL without the patch (it fails from
seeds 1 and 2). The fix is an RTL change beyond the half-range; the plan had
counted on the architecture accepting half-ranges 2 to 4 unchanged.

The RTL after the fix synthesizes to 35,062 cells (34,840 at the RTL freeze),
``Ac`` 6,410.8 um2, for which the specification's rule chooses the same core
at 53.45% (``make h2-outline``), so the outline stands. The layout was run
again from synthesis with the same settings (run 35).

The figures this run wrote to ``runs/signoff.csv`` were replaced by run 35's.
