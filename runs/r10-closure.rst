Run 10: bank pin access and hold repair at their causes
=======================================================

The layout of run 08 passed sign-off with two fixes that treated symptoms: the
route stage blocked M4 and M5 on a strip beside every bank's pins, and hold
repair added 3,564 delay cells, 7.5% of the routed cells. This run found the
cause of each and mended it in the floorplan and the clock tree stage. All
layout runs started from the placement or floorplan of the flow at the commit
named, with 4 or 8 threads; the layout figures are the router's own estimate,
and the slack, hold and power figures come from ``signoff run --only
slack,power`` on each final layout.

Bank pin access
---------------

With the blockage taken out of the route stage and the floorplan of run 08,
detailed routing ended with 638 markers (``5_2_route_drc.rpt``), all on M4 and
V4 at x = 82.68 to 82.73 um, the pin columns of banks 0 and 4::

   Violations left: 210 Lef58SpacingEndOfLine on M4, 210 Metal Spacing on M4,
   106 Corner Spacing on M4, 102 Lef58EolKeepOut on M4, 8 Cut Spacing on V4
   21 at ( 82.67 72.02 ) - ( 82.73 73.37 ): pins or wires hemmed in by
   obstructions or supply wires

The pins are 24 nm wide and the bank's own M4 supply stripes end 24 nm behind
them. On banks 0 and 4 an M5 track crossed the pins 10 nm from their middle,
and the via that the router dropped there reached 11 nm past the pin's inner
edge, too close to the stripes. The other six banks had no track over their
pins; the router joined them by a short M4 stub into the channel and a via
outside the pin, and left no marker. Run 04 had read the markers of that
earlier outline as a lack of tracks over the pins, and a first trial here
that put a track over the middle of every pin gave 2,904 markers on all eight
banks. The floorplan now moves each bank by at most half a track pitch so that
its pin column lies midway between two M5 tracks (moves of 0 to 14 nm), and
the blockage is gone:

=======================================  ==============  ==============  ==================
Floorplan and route stage                Router markers  Hemmed-in pins  Setup SS / hold FF
=======================================  ==============  ==============  ==================
run 08 floorplan, strip blocked          0               0               +79.7 / +10.4 ps
run 08 floorplan, no blockage            638             5 places        not routed clean
pins under a track's middle              2,904           --              not routed clean
pins midway between tracks, no blockage  0               0               +89.1 / +8.4 ps
=======================================  ==============  ==============  ==================

The last row is the final layout below. ``make check-floorplan`` now holds
every bank's pin column midway between two M5 tracks, and fails on the
floorplan of run 08.

Hold repair
-----------

``make hold-report`` follows each hold cell to the endpoints it pads. On the
layout of run 08 the main class was not the banks::

   class              cells   area_um2
   bank_address         123        9.7
   bank_data            280       23.3
   bank_enable           22        1.9
   mixed                 40        2.5
   register_data        494       33.0
   scan_input          2605      154.8
   total               3564      225.2

Three quarters of the cells padded scan inputs. The chains were stitched by
location before the tree was built, so most links ran between flops on
different leaves or clock gates, whose arrivals at FF differ by up to 25 ps,
while an SDFH gives about 33 ps from clock to QN against a hold of about
6 ps and the 8 ps hold uncertainty. After the tree is built, each chain is now
ordered by clock net, the nets in falling order of their early arrival at FF in
steps of 5 ps, and the flops of a net nearest first. The chains keep their
flops, lengths, end flops, pins and polarities (``make scan-shift`` passes:
chains 3, 6 and 9 not inverted).

The banks' clock gates were clocked two levels up the tree, and the upper row
of banks was clocked 10 to 13 ps after the registers that launch its inputs at
FF. One level
more puts every bank 2 to 14 ps ahead of them at FF, and the write paths into
the banks gained setup, since fewer delay cells sit on them (+47.5 ps before,
+83.9 ps in the final layout, at SS).

Once the scan class had gone, most of the remaining cells were padding that
the repair adds to endpoints that meet hold by under its own margin, in a view
of hold that already allows for switching neighbours and reads about 5 ps
worse at FF than sign-off. The hold margin is now -0.5 ps, which leaves that
padding out; sign-off still reads +8.4 ps at FF.

==============================  ==========  ===========  ===========  ==========
Layout                          Run 08      Scan order   Candidate    Final
==============================  ==========  ===========  ===========  ==========
hold cells                      3,564       1,778        2,123        713
hold cell area, um2             225.2       117.6        135.9        53.5
  of which scan inputs          2,605       410          400          141
  of which bank inputs          425         405          242          242
  of which register inputs      494         947          1,471        326
routed cells, fill aside        47,357      45,945       47,299       45,312
cell area with taps, um2        7,457.6     7,401.9      7,482.9      7,372.7
setup at SS (sign-off)          +79.7 ps    not run      +80.9 ps     +89.1 ps
hold at FF (sign-off)           +10.4 ps    not run      +11.1 ps     +8.4 ps
power at TT on the workload     47.06 mW    not run      47.36 mW     47.31 mW
==============================  ==========  ===========  ===========  ==========

*Scan order* is the chain order alone on the placement of run 08. The
*candidate* (commit ``0e2069a``) adds the bank moves, which change the whole
placement, and the banks' gates one level higher, with the old hold margin;
its whole sign-off run ended ``SIGNOFF PASS burrow_rhe: 28 passed``. The
*final* layout adds the hold margin of -0.5 ps.

The final layout has 2,045 fewer cells and 85 um2 less cell area than run 08,
and 9 ps more setup slack at SS. It trades 2 ps of hold slack at FF, still
above the 8 ps uncertainty that the constraints already take, and 0.25 mW at
TT (0.5%): the clock nets take 0.18 mW more and signal switching 0.18 mW more,
most likely on the longer scan links, which switch with their flops in
functional operation. The final layout is kept.

Not done: the bank inputs still take 242 delay cells, because the banks'
50 ps hold is flat at every corner and an earlier bank clock would cost the
write paths at SS. The register class is mostly short paths between
registers on different clock gates, which tighter skew between gated
branches of the tree could remove; that was not tried.
