Run 42: the range-end fix in metal only, signed off with one tool row
=====================================================================

Release 1.6 gives a point whose best candidate lies at an end of the search
range zero confidence (specification, section *Search*). Its sources are
release 1.5's copy with the patches in ``eco/range_end`` (RTL, model, cases,
specification). Its layout starts from run 41's final database:

::

    make metal-synth                          # the patched RTL, the netlist to equal
    make metal-patch metal-connect            # the change onto spares, ties cut
    make metal-route metal-final metal-gds    # changed nets routed, spliced, extracted
    signoff run signoff/burrow_rhe_metal.toml -j 8 --record

The whole layout part took under a minute.

The patch
---------

``scripts/metal_patch.py`` reads the routed base's netlist and DEF. The
RTL's condition, ``s3_best_offset`` equal to 3 or -3, is bit 0 set with bits
2 and 1 different, and it clears the score where the match flag passes it.
The base holds the registers' inverted outputs, so the script builds the new
select from one island's spares and moves onto it every gate input of the
score registers' cones that read the match register or its inverter:

====================  ==================================================
Spare                 Use
====================  ==================================================
``spare_1_5_inv0``    bit 0 of the offset, from the register's ``QN``
``spare_1_5_xor``     bits 1 and 2 differ, from both ``QN``
``spare_1_5_aoi22``   match and not range end, its fourth input left on
                      the island's tie-high net
``spare_1_5_inv1``    the select's complement
====================  ==================================================

Six inputs moved: ``C`` of the AO221 and ``A`` of two NOR2 from the match
register's ``QN`` to the complement, and ``A`` of an AND2 and ``A1`` and
``B1`` of an AO33 from its inverter to the select. The inverter keeps the
filter's ``match[4]`` register, and the ``QN`` its chain. ``spare_1_5`` is
10.2 um from the centre of the changed gates and registers; ``spare_0_5`` is
the next at 11.0 um. 4 of the 480 spare gates are used, 476 gates and the 80
spare flops are left.

``flow/metal_eco.tcl`` connects 17 pins, which cuts 7 spare inputs from their
ties, checks that no cell was added, removed, moved or resized, and removes
the wiring of the 11 nets whose pins changed: the four new nets, the match
register's two nets, the three offset outputs and the island's two tie nets.
The release 1.1 scratch session (``flow/eco_patch.tcl``) then holds the 42,927
other nets as special wiring and routes the 11 on the fix's layers; no held net
was released. ``scripts/eco_splice.py`` puts their wiring back into the
connected DEF.

The fix's layers were chosen from the base's wiring of those 11 nets, which
the route replaces (``make metal-layers``): they run on M2 to M5, with VIA45
on two offset outputs, so the fix routes on M2 to M5 and every other layer
keeps the base's shapes. A first route held to M2 to M4 (on T3's base of run
41) removed those VIA45s and changed M5 and V4, which the ``[frozen]`` table
then listed, and ``make metal-layers-broken`` shows the choice failing for
M2 to M4.

Sign-off
--------

::

    OPEN  frozen       15 of 16 items passed
            fail layer/M1: 10 changes: _02321_ (VIA12 new at 139.401 28.395), ...
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN burrow_rhe_metal (not signed off): 28 passed; open: frozen;
      not applicable: antenna, rebuilt, levels, faults, record
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted 11
    goals power_mw pass 40.055 (at most 40.5)
    mutants all 30 of 30 caught (1 other proved equivalent); control 18 of 20
    coverage lines 970 of 970, branches 371 of 371

The ``[frozen]`` table held ports, pins, pin order, outline, placement, base
layers (every cell and the fill in place), the clock tree and layers M6 to
M9 and V5 to V8 with 0 changes. Its layer M1 item counts the 10 VIA12s that
the fix placed on cell pins: one on each of the four spare outputs, and the
rerouted nets' vias that moved. Each such via's M1 shape lies inside the
pin, and the project's mask list (``make masks``, which compares the merged
shapes of each GDS layer) finds M1 unchanged between release 1.5's GDS and
release 1.6's. No fix with spare cells can avoid a via on a spare's output,
since every pin of the kit's cells is on M1, so the item stands in
``signoff/pending`` as a ``tool:`` row and the run ends ``SIGNOFF OPEN``.

==================  ==================================================
Layer               Between release 1.5's GDS and release 1.6's
==================  ==================================================
M2, M3, M4, M5      change (0.34, 0.65, 0.76, 0.75 um2 differ)
V1, V2, V3, V4      change
M1 and every other  unchanged (36 of 44 layers)
==================  ==================================================

Timing, power and the fix's paths
---------------------------------

The worst paths of the block are elsewhere, so setup (+42.4 ps at SS), hold
(+4.5 ps at FF), port register skew (31.6 ps), clock slew, power (40.055 mW)
and static drop are run 41's to the reported digit. ``make metal-fix-paths``
gives the fix's own paths against run 41's (worst over both corners, setup at
SS and hold at FF, in ps):

=============================  ==============  ==============
Pin                            Release 1.5     Release 1.6
=============================  ==============  ==============
``s4_score`` inputs, setup     179.9           177.9
``s4_score`` inputs, hold      44.1            52.2
``s3_match`` output, setup     643.8           604.9
``s3_best_offset`` outputs,    626.2           565.6
setup (least)
``s3_best_offset`` outputs,    27.9            36.4
hold (least)
=============================  ==============  ==============

No repair was needed, so the ECO adds no buffer and resizes nothing.

Project checks
--------------

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``make metal-equiv-final``         the final netlist is equivalent to the patched RTL, with
                                   ``scan_en`` at 0, by a full proof
``make metal-equiv-final-broken``  release 1.5's netlist against the patched RTL ends undecided
                                   (no relation found within the budget), which fails the step
``make metal-chains``              every one of the 10,561 scan flops keeps its scan input, scan
                                   enable and clock net of release 1.5; fails against release
                                   1.3's netlist (``metal-chains-broken``)
``make metal-scan-shift``          every bit shifted through the 10 chains
``make metal-fourstate-netlist``   2,285 results, 0 errors
``make metal-check-floorplan``     every item (utilization left to release 1.5's check)
``make metal-slvt``                6.7%
``make metal-layers``              the changed nets ran on M2 to M5 and V1 to V4 in the base
``make masks``                     8 of 44 layers change, M2 to M5 and V1 to V4
``make metal-tests``               the level's cases equal the generator's, 28 model tests, the
                                   gate form on all 8 offsets, both benches, the directed cases
                                   (each failing on release 1.5's RTL and on a fault that also
                                   zeroes minima beside an invalid neighbour)
=================================  ==============================================================

What the fix changes in the results is in the level's notes
(``doc/integration_metal.rst``): 221 of the workload's 5,120 results.

Not checked in this run
-----------------------

The equivalence check could not be seen to find a counterexample: on release
1.5's netlist, whose spare flops have no partner in the RTL, it ends
undecided. The fix was not repaired for timing, since none was needed, so the
repair of setup and hold with spares and wiring alone is untried.
