burrow-rhe integration notes
============================

burrow-rhe is a flat ASAP7 macro that estimates road height for the forward
camera. It takes pixels and configuration packets from the ISP line store on
its west edge, takes the previous frame's band from the DMA on the same edge,
and sends one result word per grid point from its east edge. The low half of
each result word is the band entry of that point for the next frame, so the
DMA stores the results and sends them back one frame later. The block runs on
one clock, ``core_clk``, at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

Every port, packet and result field, the handshake, the reset edges and the
latency schedule are given in *burrow-rhe interface*. These notes add what you
need to place the block in the SoC.

Stream connections
------------------

=======  ========================  =============  ================================
Stream   Ports                     Peer           Content
=======  ========================  =============  ================================
luma     ``luma_valid``,           ISP            packets and pixels, 32 bits
         ``luma_data``,
         ``luma_ready``
prev     ``prev_valid``,           DMA            previous band, two entries a beat
         ``prev_data``,
         ``prev_ready``
result   ``res_valid``,            fusion block   one result per grid point
         ``res_data``,             and DMA
         ``res_ready``
=======  ========================  =============  ================================

Neither input stream carries framing. The block finds packet, strip and frame
boundaries by counting beats with the geometry of the last good packet, and it
counts band rows from reset on. The fusion block cannot align results to its object
lists by a constant cycle count, because the latency is not constant. It can
use the schedule in *burrow-rhe interface*, section *Schedule and latency*,
or count results, which come strictly in input order.

Once the first frame has drained, each result leaves at the latency that the
input order forces: 16 cycles after the beat that completes its window at the
start of a grid row, 17 to 37 cycles along the row, and up to 117 cycles in a
strip's last three grid rows. The first frame after reset waits for the band
to fill and measures 113 to 300 cycles. Later frames carry what is left of
that wait (50 to 193 cycles in the workload run) unless the ISP leaves at
least 76 cycles of luma idle before each packet, as a vertical blanking
interval does. These are the testbench's workload runs at commit ``4116648``
(``make latency-figures``), and the interface description gives them by
position in the strip.

Restart after reset
-------------------

The ISP and the DMA must restart at a frame boundary after every reset. The
first luma beat taken after reset must be a good packet's header, and the
first prev beat must be the first word of the first strip's band. Whatever a
source had not finished sending when reset came is dropped, and the source
starts again with a new frame.

Hold ``core_rst_n`` low for at least five rising edges of ``core_clk``, and
let each source restart on the release, not on the assertion. The block still
takes beats for up to three edges after the pin falls and discards them in the
reset, so a source that offers its new first beat while ``core_rst_n`` is low
can lose it, and every later band row or frame is then shifted. A source that
holds valid low while ``core_rst_n`` is low and starts again once it is high
is always safe.

A reset in mid-frame discards the points in flight, so the results of that
frame are incomplete. The band of the first frame after reset therefore cannot
come from them, and you must choose its contents at the system level. A band
of zero words carries weight 0 and ratio 0, the start state that a point
without a match also gets.

The prev stream has no header, and only a reset brings it back in step. The
luma stream keeps step through a bad packet, because every packet is 21 beats
and the frame behind a bad one is processed with the last good settings. Its
results carry the packet error flag, and the DMA should not use them as a
band for later frames without knowing that the settings held. Two cases lose
step for good: a bad packet that was meant to change the geometry, and a
frame sent with no packet. Reset the block and restart both sources when
results show the packet error flag and the geometry may have changed.

Band order
----------

For every frame, the DMA sends the previous frame's results as a band in this
order:

* strip after strip, ``j`` = 0 to ``S - 1``
* within a strip, ``R`` rows in row order
* within a row ``r``, 24 beats, beat ``i`` carrying frame columns
  ``40 j - 4 + c(j, r) + 2i`` (bits 31:0) and ``40 j - 3 + c(j, r) + 2i``
  (bits 63:32)

Row ``r`` of strip ``j`` thus covers frame columns ``40 j - 4 + c(j, r)`` to
``40 j + 43 + c(j, r)``, where ``c(j, r)`` is the band column offset that the
frame's packet sets (interface description, section Prev stream). The DMA
must compute it with exactly the same formula. Columns that lie outside the
frame are sent with any value.

Firmware chooses the four offset coefficients so that the band follows the
road plane. For forward motion the road moves towards the epipole by a share
of its distance that grows with the row distance below the epipole, so the
band of an outer strip must move by tens of columns near the bottom of the
frame. The search finds a point only when its road-plane position lies inside
the band; a point whose position lies outside has no match, with confidence
0, rather than a height from the far candidates alone. Frames follow one another with
no gap in the count. The band must have the geometry (``S`` and ``R``) of the
frame that reads it, because the block numbers its rows with that geometry.

The block can accept the first rows of a frame's band while the previous
frame's last strip is still being issued. In a frame of one strip, those rows
can depend on results that have not left the block yet, so the DMA must accept
results without waiting for its own band stream to advance.

Pins and outline
----------------

============  =========================================================
Edge          Pins
============  =========================================================
west          ``luma_valid``, ``luma_data``, ``luma_ready``,
              ``prev_valid``, ``prev_data``, ``prev_ready``,
              ``core_clk`` (in the middle of the edge), ``core_rst_n``
east          ``res_valid``, ``res_data``, ``res_ready``
south         ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
north         none
============  =========================================================

The outline is a rectangle of 2.2:1 with its long axis east-west, so the
block fits the strip between the ISP and the DMA. It was fixed at RTL freeze
at 204.336 x 92.880 um, with a core of 197.856 x 88.560 um (specification,
section Size and floorplan). Signals route on M1
to M7 and the power mesh uses M8 and M9, so top-level signals must go around
the block. The exact pin positions are in the abstract LEF, which obstructs
M1 to M7 over the whole block except one minimum spacing around each pin.
M8 and M9 carry only the block's supply straps, which the LEF gives as
obstructions and pins. Place the block with its origin on a multiple of
1.728 um in x and 0.192 um in y, so that every pin lies on the tracks of its
layer.

Every stream port is registered next to its pin except ``res_ready``, which
enables the output register in the same cycle. The port budgets assume that
the ISP line store abuts the west edge and that the DMA sits across the
vision cluster.

Clock
-----

``core_clk`` is the only clock. It enters in the middle of the west edge and
feeds one balanced tree, which also clocks the banks. The block generates no
clock. Clock gates (``rhe_clock_gate``, around the kit's integrated clock
gate) take their test enable from ``scan_en``, so every register shifts in
scan mode. Each bank gates its own read and write clocks with its enables.
The block's Liberty models give the clock insertion delay. In the routed layout
the port registers are clocked 217 ps after the pin on average at SS, with
25 ps of skew between them, and 131 ps at FF with 13 ps of skew (runs, record
11). The banks' clock gates hang three levels up the tree, so each bank is
clocked 2 to 14 ps at FF ahead of the registers that launch its inputs, which
meets part of the banks' 50 ps hold.

Reset
-----

``core_rst_n`` is active low and asynchronous at the pin. It is synchronised
inside the block by a two-flop synchroniser, and the path from the pin to the
synchroniser has a maximum delay of 941 ps. Every register that needs a reset
has a synchronous one, so ``core_clk`` must run while ``core_rst_n`` is low.
The edge counts from the pin to the ports are given in *burrow-rhe
interface*, section *Reset*.

Scan
----

The block has ten scan chains, from ``scan_in[9:0]`` to ``scan_out[9:0]``,
whose lengths match within 10%. Their flops are shared out by location after
the first global placement, and after the clock tree is built each chain is
ordered by clock net, latest arrival first, so that no link runs from an
earlier clock branch to a later one. ``scan_en`` must be held at 0 in functional operation and at
1 during shift. Shift runs at 100 MHz (10 ns), with 4 ns of input and output
delay on every port. Each chain holds 1,039 or 1,040 flops. Chains 3, 6 and
9 pass the shifted data as it is, and the others invert it. The reset
synchroniser's first stage is the one flop outside every chain.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the top straps of the M9 mesh. You
connect the SoC grid to them from above. Inside the block the grid uses the M1
and M2 rails, straps on M5 and M6, and the M8 and M9 mesh.

The block's own static IR drop is held to 3% of each rail at the workload's
power, with each bank counted at its Liberty figure plus the specification's
1.5 mW. The drop in the SoC grid up to the M9 straps adds to it, so the two
levels must share the budget. The sign-off run of record 11 measured 47.3 mW
at TT on the workload on that basis (29.2 mW of it in the banks) and a drop
of 0.54% on each rail, fed from the block's own M9 straps. Leave the rest of
the 3% to the SoC grid.

Hand-off views
--------------

``make handoff`` builds every view from the routed database and gathers them
in ``build/handoff`` with the specification, the interface description and
these notes. A reader of that folder needs only the ASAP7 kit. The views
exist, but the block is not signed off: the latency target of the
requirements is missed (interface description, section Schedule and
latency).

=====================  ==================================================  ==================
View                   Content                                             Status
=====================  ==================================================  ==================
GDS                    merged layout of the macro, the kit's cells         produced; banks
                       included; the eight banks are instances of an       empty
                       empty cell, ``fakeregfile_128x64``
abstract LEF           outline, signal pins, ``VDD`` and ``VSS`` on M9,    produced
                       obstructions on M1 to M7 over the whole block
                       except one spacing around each pin
Liberty SS, TT, FF     timing of the ports at each corner                  produced
netlist                routed netlist, scan chains included                produced
SPEF                   parasitics of the routed block                      produced
SDC                    one file per mode, ``func`` and ``shift``           produced
=====================  ==================================================  ==================

The kit has no layout of the bank, so you must fill the cell
``fakeregfile_128x64`` (8.360 x 33.600 um, origin at 0 0) with the memory's
layout before the GDS goes to DRC and tape-out. ``make check-views`` reads
the GDS and the LEF back against the routed database and the floorplan: the
outline, every pin with its side and layer, the M9 supply pins, the
obstructions and the empty bank cell.

Each SDC holds one mode with every port budget resolved: the budgets count
from the clock pin of one register of the hand-off netlist, the one nearest
the mean clock arrival at the port registers at SS, FF and TT, and the file
sources nothing. ``make handoff`` times the hand-off netlist, SPEF and SDC in
fresh one-corner sessions of the open timer with the kit's Liberty, fails on
any object that does not match, and holds the worst setup slack at SS and
hold slack at FF within 1 ps of the routed database's, read by the cell tables
alone as sign-off reads them. The comments that give each exception's reason
stay in ``constraints/``.

The Liberty views are written with the same timing model. ``make handoff``
also compares each view with the block's own timing on the hand-off files, on
bit 0 of each bus, and fails when the two are more than 2 ps apart on any
edge. The block was timed without the port budgets, drivers, loads and clock
uncertainty, which you supply. Setup and hold are the larger of the rise and
fall requirements at the pin, clock to output is taken with 5.76 fF on the
pin, and insertion is the earliest and latest clock arrival at a register.
All figures are in ps and without derates, as the views give them. On the
final database of run 11 every arc agrees within 0.3 ps:

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                                      SS view    SS block     TT view    TT block     FF view    FF block
====================================  ==========  ==========  ==========  ==========  ==========  ==========
luma_data[0] setup                           9.9         9.8       -14.6       -14.7       -24.2       -24.3
luma_data[0] hold                           82.2        82.2        72.3        72.3        70.5        70.5
luma_valid setup                            42.3        42.3         5.4         5.3       -10.1       -10.1
luma_valid hold                             66.0        66.0        62.8        62.9        63.2        63.2
prev_data[0] setup                          10.1        10.1       -13.3       -13.4       -23.0       -23.0
prev_data[0] hold                           72.3        72.4        68.4        68.5        66.3        66.2
prev_valid setup                            14.8        14.9       -10.2       -10.2       -19.8       -19.8
prev_valid hold                             76.6        76.6        71.1        71.1        70.3        70.3
res_ready setup                            118.7       118.8        64.2        64.2        37.9        37.8
res_ready hold                             104.7       104.8        86.7        86.8        77.0        77.0
res_data[0] clock to output, late          386.5       386.5       274.5       274.3       211.0       211.1
res_data[0] clock to output, early         356.9       357.0       257.2       257.3       200.1       200.2
res_valid clock to output, late            389.8       389.8       276.2       276.0       211.1       211.1
res_valid clock to output, early           359.2       359.3       257.5       257.6       198.8       198.8
luma_ready clock to output, late           416.3       416.0       294.6       294.6       226.2       226.0
luma_ready clock to output, early          378.3       378.4       272.8       272.9       212.1       212.1
prev_ready clock to output, late           445.7       445.4       314.5       314.3       242.4       242.1
prev_ready clock to output, early          408.1       408.2       293.8       293.9       227.7       227.7
core_clk insertion, early                  182.0       182.1       135.6       135.6       109.4       109.3
core_clk insertion, late                   243.7       243.7       180.7       180.6       146.6       146.6
====================================  ==========  ==========  ==========  ==========  ==========  ==========

None of these arcs passes through a bank. Every figure on a path through a
bank rests on its single Liberty view, which serves as typical only, and is
therefore an estimate. The hold requirements at the input pins, 63 to 105 ps,
follow from the clock insertion inside the block.
