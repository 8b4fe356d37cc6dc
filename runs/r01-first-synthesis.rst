Run 01: first synthesis of the whole design
===========================================

The complete RTL (commit ``b2f0e88``, search half-range 3) was synthesized at
the SS corner against the func constraints, with registers kept and every flop
mapped to a flop that has a scan twin.

========================================  ==========================
Figure                                    Value
========================================  ==========================
Cells after synthesis                     33,716
Flops                                     about 10,000
Cells at search half-range 4 (10 banks)   35,220
========================================  ==========================

The plan's estimate was 50,000 placed cells. A trial synthesis of a copy of the
RTL with ``SEARCH_HALF_RANGE = 4`` (make synth on a package copy under
``build/h4``) gave only 1,500 more cells, because the search grows by two
Hamming units and two bank words while the warp, census and filter do not
change. Neither size comes near 50,000, and the requirements fix eight banks,
so the half-range stays at 3 and the planned size is corrected to the measured
figure in the specification (section Size and floorplan).

Not run here: placement of the half-range 4 netlist.
