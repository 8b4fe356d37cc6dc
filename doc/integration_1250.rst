burrow-rhe 1.25 GHz grade: integration notes
=============================================

Release 1.2 is burrow-rhe at 1.25 GHz (800 ps) at SS, 0.63 V, 100 C. It has
the function of release 1.1, bit for bit and cycle for cycle, in the same
outline with the same pins in the same order, so it drops into the slot of
release 1.1. It is a new layout of release 1.1's RTL, not an ECO, and its
clock tree, scan chains, Liberty arcs and power are its own. These notes give
what differs from release 1.1. Everything else, from the stream connections
to the reset and the band order, is as in release 1.1's notes, which the
hand-off folder holds as ``integration_1_1.rst``.

Figures come from the whole sign-off run 21 of the grade's configuration
(``signoff/burrow_rhe_1250.toml``) and from the project's checks on the same
layout, unless another run is named.

Pins and outline
----------------

The outline (204.336 x 92.880 um), every signal pin with its layer and
rectangle, and the pin order are release 1.1's. The floorplan copies the
pins from ``flow/pins_release_1_1.txt``, a table generated from release 1.1's
final DEF by ``scripts/pin_places.py`` (``make grade-pins`` compares the two).
The sign-off run holds ports, pins, pin order and outline against release
1.1's DEF (``[frozen]``, 0 changes), and ``make handoff`` compares the
abstract LEF with release 1.1's in outline, pins and layers. The banks sit
where they sit in release 1.1. Place the block on the same grid as release
1.1: its origin on a multiple of 1.728 um in x and 0.192 um in y.

Clock
-----

``core_clk`` runs at 800 ps in functional mode and at 10 ns in shift. The
tree is the grade's own, so the insertion delay differs from release 1.1:

=======  ======================  ======================  ===================
Corner   Mean arrival at the     Port registers within   Release 1.1 mean
         port registers, ps      the mean, ps            arrival, ps
=======  ======================  ======================  ===================
SS       245.6                   14.4                    217
TT       180.4                   9.2                     -
FF       143.5                   6.1                     131
=======  ======================  ======================  ===================

The sign-off bound on the port registers' skew from the mean is 40 ps at 800
ps. The clock pins' slew is at most 25.3 ps at TT. Each bank's clock gates
hang three levels up the tree, as in release 1.1, so every bank is clocked 2
to 15 ps at FF and 8 to 26 ps at SS ahead of the registers that launch its
inputs (``make grade-hold-report``). That meets part of the banks' 50 ps
hold and costs the write paths nothing that matters: the worst bank input
has 182.9 ps of setup at SS.

Reset
-----

The path from ``core_rst_n`` to the synchroniser is bounded to 800 ps, one
functional period, so the edge counts of the interface description hold as
in release 1.1.

Scan
----

The grade has ten chains stitched by location and ordered by clock arrival,
as in release 1.1, but its chains hold other flops and have other lengths,
so a test program must use this table, not release 1.1's. The scan flop has
only an inverted output, so a chain inverts the shifted data exactly when its
length is odd.

=========  =========  ==============
Chain      Flops      Shifted data
=========  =========  ==============
0 to 8     1,040      as it is
9          1,041      inverted
=========  =========  ==============

``make grade-final-scan-shift`` shifts 4,229 bits through every chain of the
routed netlist and checks each chain's length and polarity.

Power
-----

The sign-off run measured 57.1 mW at TT on the workload run of the testbench,
toggling at 800 ps, with each bank counted at its Liberty figure plus the
specification's 1.77 mW. That is 9.7 mW more than release 1.1 at 941 ps. The
static drop is 0.78% on ``VDD`` and 0.72% on ``VSS``, fed from the block's own
M9 straps, which leaves the rest of the 3% to the SoC grid.

SLVT cells make up 10.9% of the routed netlist and 70% of its leakage at TT
(56.2 of 80.0 uW by the kit's Liberty, ``make grade-leakage``; release 1.1
has 37.8 uW). At SS leakage is several times higher.

Hand-off views
--------------

``make handoff`` builds the grade's views from its routed database and
gathers them in ``build/handoff-1.2`` with the specification and interface
description of release 1.1, these notes and release 1.1's notes. The views
are the same kinds as release 1.1's: the GDS with the banks as the empty cell
``fakeregfile_128x64``, the abstract LEF, Liberty at SS, TT and FF, the
routed netlist, the SPEF and one resolved SDC per mode. You must time the SoC
with the grade's Liberty views, because every arc moves with the new tree and
logic. The block is not signed off: the latency target of the requirements is
missed, as in release 1.1.

``make handoff`` reads the GDS and the LEF back against the routed database
and the floorplan, and compares the LEF with release 1.1's in outline, pins
and layers; it times the hand-off netlist, SPEF and SDC in fresh one-corner
sessions of the open timer (setup +21.85 ps at SS, hold +4.69 ps at FF, within
0.1 ps of the routed database read by the cell tables alone); and it compares
every Liberty view with the block's own timing on bit 0 of each port class:
102 of 102 edges within 2 ps, in fact within 0.3 ps. The figures are in ps,
without derates, as the views give them (run 21's layout; the setup and hold
requirements are the worse of the rise and fall edges):

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                                      SS view    SS block     TT view    TT block     FF view    FF block
====================================  ==========  ==========  ==========  ==========  ==========  ==========
luma_data[0] setup                         -44.1       -44.2       -48.1       -48.1       -50.9       -50.9
luma_data[0] hold                          140.6       140.7       109.6       109.7        96.1        96.1
luma_valid setup                           -51.9       -51.9       -53.1       -53.1       -50.2       -50.1
luma_valid hold                            148.5       148.5       116.0       116.1        98.6        98.6
prev_data[0] setup                         -41.0       -41.1       -47.5       -47.5       -46.3       -46.4
prev_data[0] hold                          121.4       121.5       102.0       102.0        91.7        91.7
prev_valid setup                           -50.1       -50.3       -51.4       -51.4       -46.5       -46.5
prev_valid hold                            138.7       138.8       110.7       110.8        96.5        96.4
res_ready setup                             -0.6        -0.7        -5.1        -5.2        -6.9        -7.0
res_ready hold                             144.9       145.1       107.3       107.4        91.1        91.1
res_data[0] clock to output, late          356.0       356.1       258.2       258.2       204.2       204.1
res_data[0] clock to output, early         330.2       330.3       243.1       243.2       192.9       193.1
res_valid clock to output, late            373.2       373.2       270.0       270.0       212.3       212.2
res_valid clock to output, early           346.7       346.9       255.1       255.2       201.9       202.1
luma_ready clock to output, late           391.3       391.4       280.2       280.2       218.5       218.3
luma_ready clock to output, early          364.4       364.6       266.2       266.3       208.2       208.3
prev_ready clock to output, late           404.7       404.8       297.0       297.0       235.8       235.6
prev_ready clock to output, early          383.4       383.7       282.2       282.4       223.8       223.8
res_data[36] clock to output, late         362.0       362.0       262.3       262.3       207.1       207.1
res_data[36] clock to output, early        337.8       338.0       249.1       249.2       197.7       197.8
res_data[37] clock to output, late         377.3       377.3       272.3       272.3       213.9       213.7
res_data[37] clock to output, early        351.1       351.2       258.0       258.1       203.9       204.1
core_clk insertion, early                  203.0       203.1       149.9       149.9       119.3       119.3
core_clk insertion, late                   250.5       250.6       184.0       184.0       146.8       146.8
====================================  ==========  ==========  ==========  ==========  ==========  ==========

Against release 1.1 at SS, the inputs need 51 to 124 ps less setup and hold
42 to 82 ps longer, and the outputs leave 25 to 41 ps sooner, because the
paths between the pins and their registers are shorter in the grade while
its tree is later (the mean arrival at the port registers is 29 ps later).
``res_ready`` moves most: its setup requirement falls from 123.7 to -0.6 ps,
as the grade's setup repair, working with 800 ps, shortened its path to the
output register's enables. None of these arcs passes through a bank. Every figure on a path through a bank rests on its single Liberty view,
which serves as typical only, and is therefore an estimate.
