Run 04: clock tree, routing and GDS
===================================

The first pass from the placed design to GDS (make final gds views), first on
the placement of run 02, then again on the placement of commit ``dc0fcb8``.
The figures below are from the second pass (``build/route/reports``); slacks
are the layout tool's estimate with extracted parasitics from detailed routing
on.

=================  ======  ========  ==============  ==============  ==========
Stage              Cells   Area um2  Setup SS / FF   Hold SS / FF    Other
=================  ======  ========  ==============  ==============  ==========
3_5 placed         40,530  6,656     +32.6 / -       -               taps included
4_1 clock tree     44,374  7,051     +25.0 / +262    +23.6 / +5.5
5_1 global route   45,329  7,092     +19.2 / +251    +23.2 / +5.8    overflow 0
5_2 detailed       45,329  7,092     +24.6 / +274    +23.3 / +5.6    DRC 0, antenna 0
5_3 ECO            45,329  7,092     +24.6 / +274    +23.3 / +5.6    0 nets touched
=================  ======  ========  ==============  ==============  ==========

Three causes were found and mended on the way:

* The router first left 622 markers at the pins of banks 3 and 7. No M5 track
  crosses the M4 pins of those two banks, and the router's vias beside the
  pins reached the banks' own supply stripes. The route stage now blocks M4
  and M5 on the strip between each bank's pins and its obstruction, which
  brought the markers to 0.
* Before repair, the tree left -521 ps at SS on the enables of the banks'
  clock gates, and an ICGx1 driving a bank's 25 fF clock pin gave a 140 ps
  edge. The banks' clock pins are taken off the net before the tree is built
  and hung on the register tree after it, their gates are upsized to ICGx4
  and clocked two levels higher up the tree.
* Hold repair at FF added 4,168 cells, mostly to pad the banks' inputs for
  their 50 ps hold. With the banks' gates higher up the tree and the kit's
  delay cells allowed in hold repair, this fell to 3,567 and gained 7 ps of
  setup slack at SS.

The ECO stage had nothing to repair and touched no net. A first sign-off of
slack and electrical on the routed layout passed both (setup +104 ps at SS,
hold +9.0 ps at FF).

Open: the floorplan could move banks 3 and 7 one site east, which puts an M5
track on their pins, so that the blocked strip is no longer needed.
