Run 44: release run of release 1.6
==================================

The sign-off command's release run on the metal fix's configuration, on the
release commit ``427e348``, in the same clean clone as run 43 (inside the
project's parent folder, so that the lock check reads the lock), with its
build folder linked to run 45's clean-clone build (run 45's layout of release
1.6, whose 68 recorded figures equal run 42's), 8 threads, right after run
43's second pass, nothing else running:

::

    signoff run signoff/burrow_rhe_metal.toml --release -j 8 --out build/metal/signoff_release2

It took 764 s, from 16:24:04 to 16:36:48 UTC, and ended, with exit code 1:

::

    SIGNOFF FAIL burrow_rhe_metal (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

At a release an open item fails. The one failed item is the ``tool:`` row in
``signoff/pending``, as in run 42 and in run 45's ``make signoff``, where the
command ends ``SIGNOFF OPEN`` on it:

::

    FAIL  frozen       15 of 16 items passed
          fail layer/M1: 10 changes: _02321_ (VIA12 new at 139.401 28.395),
          _02322_ (VIA12 new at 145.989 19.251), _10339_ (VIA12 new at 137.349 17.937),
          _12867_ (VIA12 new at 141.669 20.565), metal_offset0 (VIA12 new at 139.509 28.503)
          and 5 more [open: tool: ...]
    frozen ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    frozen layer/M6 to M9, V5 to V8: 0 changes
    PASS  lock         3 of 3 items passed       (0 of 210 locked files changed)
    PASS  equiv        6 of 6 items passed       (10,538 of 10,538 registers' next states)
    PASS  goals        8 of 8 items passed
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
    goals power_mw 40.055 (at most 40.5), die_area_um2 18979, bench_points_per_kcycle 1001
    slack setup/func/SS 0.042426 ns, hold/func/FF 0.004459 ns
    clocks port_skew/func/SS/core_clk 0.03159 ns (at most 0.04705), slew/func/TT 34.865 ps
    ir drop/VDD 0.69129 %, drop/VSS 0.99829 %
    mutants all 28 of 30 caught (93.3%), control 16 of 20 (80%)
    coverage lines 970 of 970, branches 371 of 371
    PASS  record       68 of 68 items passed

The sign-off command was version 1.6d. Its ``[frozen]`` check was tried again
for this release, as the machine's notes ask for every ``tool:`` row: it
still counts each VIA12 that lands on a cell pin as a change of M1. The M1
mask is unchanged: ``make masks`` in run 45 found M1 with 0.0000 um2 of
difference between release 1.5's GDS and release 1.6's, and M2 to M5 and V1
to V4 changed. The row stays open, and release 1.6 cannot reach ``SIGNOFF
PASS`` at the release bars while the command counts those vias.

Against run 42's row in ``runs/signoff.csv``, every one of the 68 recorded
figures matched. At a release the command counts the design's own bench
alone, so the mutants are 28 of 30 and 16 of 20 against run 42's 30 of 30
and 18 of 20; both bars are met.

Release 1.6 is therefore not signed off: besides the requirements' latency
target, which stays open in ``signoff/pending`` for every level, its
``[frozen]`` item stands on the ``tool:`` row.
