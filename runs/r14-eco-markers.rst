Run 14: release 1.1, the markers ECO on release 1.0's routed database
=====================================================================

The frame and line markers of release 1.1 were made as an ECO on the routed
database of release 1.0 (commit ``913fe00``, run 11), built by ``make
eco-final eco-gds handoff`` at commit ``f127ff5`` and judged by the whole
sign-off command on the ECO's own configuration (``signoff run
signoff/burrow_rhe_eco.toml -j 8 --record``, 12 minutes), which added the
rows of ``burrow_rhe_eco`` to ``signoff.csv``::

   PASS  frozen       7 of 7 items passed, 124 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 739 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS burrow_rhe_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The ``[frozen]`` report, against release 1.0's DEF::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   note: placement: frozen.except allows 2 changes
   note: clock_tree: frozen.except allows 8 changes
   figures: cells_added=102 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=135

How it was made
---------------

Synthesis of the patched RTL gave 36,361 cells, 8 flops more than release
1.0's netlist, but flat synthesis changes gate names throughout, so only the
changed registers' cones are taken. ``scripts/eco_cones.py`` finds the
registers that the routed netlist lacks (``column[5:0]``, ``res_sof``,
``res_eol``) and the outputs that it ties to a constant (``res_data[37:36]``),
and traces their fan-in back to registers and ports, which it maps onto the
routed netlist by name: 92 gates and 8 flops, 100 new nets, and 30 release
nets that gain a load. The stage ``7_1_place`` removes the two tie cells,
adds the cells as scan flops and a port buffer for each bit, hangs the flops
on the clock leaf, scan enable and chain link of the nearest result port
register (``res_fields[51]``, chain 9), places the new cells with every
release cell locked, sizes them (71 threshold swaps), and fills again. The
stage ``7_2_scratch`` reads the placed DEF afresh, turns the wiring of the
44,860 nets it leaves alone into special wiring, and routes the 135 changed
nets: 0 router markers, and no held net had to be released for pin access.
``scripts/eco_splice.py`` splices their routes into the placed DEF, which
``7_3_spliced`` reads into a new database and extracts. Every stage takes
seconds.

Two trials came first. Placed where the fill had been, with no regard to the
held wiring, the new scan flops sat under held M2 wires, which shorted their
M2 pins and obstructions and shut one gate's pin in (DRT-0073; with the five
held nets over that pin released, 24 markers against held wiring remained).
Moving each such cell again, one round at a time, cleared that after 29 rounds
but scattered the cones: sign-off's worst setup slack fell to +73.6 ps at SS,
and the router's own report put the eight new endpoints worst. The held M2 and via shapes
near the ECO now block placement while the new cells are legalized, the
cells are sized on their final places, and the new paths no longer bind.

Before and after
----------------

==============================  ====================================  ====================================
Figure                          Release 1.0 (run 11)                  Release 1.1 (run 14)
==============================  ====================================  ====================================
Setup slack, func               +89.1 SS, +253.2 TT, +313.3 FF ps     +89.2 SS, +250.1 TT, +310.8 FF ps
Setup slack, shift, SS          +875.9 ps                             +875.9 ps
Hold slack, func                +28.7 SS, +18.7 TT, +8.4 FF ps        +28.7 SS, +18.8 TT, +8.4 FF ps
Clock at the port registers     217 ps mean, 24.6 ps skew (SS)        217 ps mean, 24.6 ps skew (SS)
Static IR drop                  0.54% VDD, 0.54% VSS                  0.54% VDD, 0.54% VSS
Power on the workload, TT       47.31 mW, banks 29.2 mW               47.35 mW, banks 29.2 mW
Cell area (sign-off)            7,285.9 um2                           7,296.8 um2
Wire length                     248,506 um                            249,308 um
Scan chains                     1,039 to 1,040 flops                  chain 9 1,048, others as before
Mutants                         29 of 30, 17 of 20 control            29 of 30, 17 of 20 control
==============================  ====================================  ====================================

The project's checks on the ECO's netlist passed: equivalence of the final
netlist with the patched RTL (exit 0), scan shift through every chain with
each chain's polarity and length compared with release 1.0's, the same trace
failing against a reference with chain 4 reversed, the four-state reset check
with the patched cases, and the SLVT share. The floorplan check passes but
for its utilization item, which is left unjudged with its reason: the target
is release 1.0's starting placement, and the final DEF holds fill. The
latency figures of release 1.1's bench equal release 1.0's and the check
fails on them as listed. ``make handoff`` built release 1.1's views: every
view check passed, the hand-off timing held setup at SS (+86.46 ps) and hold
at FF (+8.61 ps) within 0.1 ps of the routed database, and 102 of 102 Liberty
edges agreed within 2 ps, the markers' clock-to-output arcs among them.

The copied cones load the ``res_ready`` input net and the ``res_valid``
register's net, so ``res_valid`` leaves 15.4 ps later at SS and ``res_ready``
must arrive 5.0 ps earlier; both stay within their port budgets, and the
integration notes give the new arcs. The sign-off draw of mutants holds none
in the marker logic; ``make eco-marker-mutants`` applies seven of its own and
the bench catches all seven.
