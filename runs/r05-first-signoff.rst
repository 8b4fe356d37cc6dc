Run 05: first whole sign-off
============================

The sign-off command ran every check on the routed layout of run 04 (commit
``96d37cd``, ``signoff run signoff/burrow_rhe.toml -j 8 --record``, 21
minutes). It ended::

   SIGNOFF FAIL burrow_rhe (not signed off): 27 passed; failed: structure;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item::

   FAIL  structure    5 of 6 items passed, 109 s
         fail constant_output: 7 constant outputs not listed under [[allow]]
         what = "constant_output": res_data[36], res_data[37], res_data[38],
         res_data[39], res_data[40] and 2 more

Diagnosis: the bits are zero by the specification. Flag bits 7:4 of the
result word are defined as zero, and the confidence is ``8 (16 - c0) + 8
min(c2 - c0, 15)``, a multiple of 8, so its bits 2:0 are zero. Synthesis ties
them to 0.

Fix: the seven bits are listed under ``[[allow]]`` with that reason. A run of
the structure check alone then passed (7 of 7 items, "constant outputs that
are listed: 7").

Excerpts of the passing checks::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.828 % (at most 3), drop/VSS 0.969 % (at most 3)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
         9607 of 10042 registers' next states proved equal to the RTL, the
         rest on random runs
   PASS  mutants      2 of 2 items passed (29 of 30, and 17 of 20 in control)

Figures: setup slack +98.4 ps (func, SS), hold slack +9.5 ps (func, FF),
power 47.3 mW at TT on the workload, clock skew 30 ps, 42,397 placed cells
without taps, utilization 55.7% after routing.
