burrow-rhe low-power version: integration notes
===============================================

Release 1.3 is burrow-rhe at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with
the function of release 1.1, bit for bit and cycle for cycle at the ports, in
the same outline with the same pins in the same order, so it drops into the
slot of release 1.1. It draws less power because each bank skips a read whose
word it already holds (specification, section *Band read reuse*). It is a new
layout, not an ECO, and its clock tree, scan chains, Liberty arcs and power
are its own. These notes give what differs from release 1.1. Everything else,
from the stream connections to the band order, is as in release 1.1's notes,
which the hand-off folder holds as ``integration_1_1.rst``.

Figures come from the whole sign-off run 26 of the level's configuration
(``signoff/burrow_rhe_lp.toml``) and from the project's checks on the same
layout, unless another run is named.

Reset after scan shift
----------------------

Each bank keeps the address of the word at its output and a flag that says
the word is still valid. Scan shift loads these flops with chain data, and
the open clock gates read every bank at whatever address the chains present,
so after shift a bank may hold a word that its flag wrongly calls valid. You
must pulse ``core_rst_n`` (at least five rising edges of ``core_clk``, as for
any reset) after scan shift and before functional traffic. A test program
that captures in functional mode after a shift sees the reuse logic as it is
in the chains, which is what a capture of any other register sees too.

Pins and outline
----------------

The outline (204.336 x 92.880 um), every signal pin with its layer and
rectangle, and the pin order are release 1.1's. The floorplan copies the pins
from ``flow/pins_release_1_1.txt``, as release 1.2 does (``make lp-pins``
compares the table with release 1.1's final DEF). The sign-off run holds
ports, pins, pin order and outline against release 1.1's DEF (``[frozen]``, 0
changes), and ``make handoff`` compares the abstract LEF with release 1.1's
in outline, pins and layers. The banks sit where they sit in release 1.1.
Place the block on the same grid as release 1.1: its origin on a multiple of
1.728 um in x and 0.192 um in y.

Clock
-----

``core_clk`` runs at 941 ps in functional mode and at 10 ns in shift. The
tree is the level's own, so the insertion delay differs from release 1.1:

=======  ======================  ======================  ===================
Corner   Mean arrival at the     Port registers within   Release 1.1 mean
         port registers, ps      the mean, ps            arrival, ps
=======  ======================  ======================  ===================
SS       214.5                   18.0                    217
TT       160.9                   11.9                    -
FF       131.1                   9.3                     131
=======  ======================  ======================  ===================

The sign-off bound on the port registers' skew from the mean is 47 ps. The
clock pins' slew is at most 28.8 ps at TT. Each bank's clock gates hang three
levels up the tree, as in release 1.1, so every bank is clocked 9 to 18 ps at
FF ahead of the registers that launch its inputs (``make lp-hold-report``).
That meets the banks' hold with two hold cells in all, and the worst bank
input keeps 369.2 ps of setup at SS.

Scan
----

The level has ten chains stitched by location and ordered by clock arrival,
as in release 1.1, but its chains hold other flops and have other lengths,
so a test program must use this table, not release 1.1's. The scan flop has
only an inverted output, so a chain inverts the shifted data exactly when its
length is odd.

=========  =========  ==============
Chain      Flops      Shifted data
=========  =========  ==============
0 to 8     1,048      as it is
9          1,049      inverted
=========  =========  ==============

``make lp-final-scan-shift`` shifts 4,261 bits through every chain of the
routed netlist and checks each chain's length and polarity.

Power
-----

The sign-off run measured 39.77 mW at TT on the workload run of the
testbench at 941 ps, with each bank counted at its Liberty figure plus the
specification's 1.5 mW, against 47.35 mW for release 1.1 on the same run:

==========================  ===========  ===========
Group, mW                   Release 1.1  Release 1.3
==========================  ===========  ===========
Banks                       29.22        21.92
Clock network               5.24         5.08
Registers                   9.18         9.34
Logic                       3.70         3.43
Total                       47.35        39.77
==========================  ===========  ===========

The banks make 14,929 read clock pulses on that run, against 30,191 in
release 1.1, and the same 3,072 write pulses (run 25). The saving therefore
follows the traffic: a stream with fewer repeated words, such as a warp that
moves by more than one column a point, saves less. The static drop is 0.73%
on ``VDD`` and 0.68% on ``VSS``, fed from the block's own M9 straps, which
leaves the rest of the 3% to the SoC grid.

SLVT cells make up 6.1% of the routed netlist and 60% of its cell leakage at
TT (28.7 of 47.6 uW by the kit's Liberty, ``make lp-leakage``). At SS
leakage is several times higher.

Hand-off views
--------------

``make handoff`` builds the level's views from its routed database and
gathers them in ``build/handoff-1.3`` with the level's specification and
interface description, these notes and release 1.1's notes. The views are
the same kinds as release 1.1's: the GDS with the banks as the empty cell
``fakeregfile_128x64``, the abstract LEF, Liberty at SS, TT and FF, the
routed netlist, the SPEF and one resolved SDC per mode. You must time the SoC
with the level's Liberty views, because every arc moves with the new tree and
logic. The block is not signed off: the latency target of the requirements is
missed, as in release 1.1.

``make handoff`` reads the GDS and the LEF back against the routed database
and the floorplan, and compares the LEF with release 1.1's in outline, pins
and layers; it times the hand-off netlist, SPEF and SDC in fresh one-corner
sessions of the open timer (setup +33.16 ps at SS, hold +5.52 ps at FF,
within 0.1 ps of the routed database read by the cell tables alone); and it
compares every Liberty view with the block's own timing on bit 0 of each port
class: 102 of 102 edges within 2 ps, in fact within 0.8 ps. The figures are in
ps, without derates, as the views give them (run 26's layout; the setup and
hold requirements are the worse of the rise and fall edges):

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                                      SS view    SS block     TT view    TT block     FF view    FF block
====================================  ==========  ==========  ==========  ==========  ==========  ==========
luma_data[0] setup                          12.7        12.5       -15.6       -15.6       -27.8       -27.8
luma_data[0] hold                           91.0        91.0        81.2        81.2        79.7        79.6
luma_valid setup                           -26.3       -26.4       -35.1       -35.0       -38.2       -38.1
luma_valid hold                            141.7       141.6       110.0       109.8        93.9        93.8
prev_data[0] setup                         -11.2       -11.3       -30.3       -30.3       -37.1       -37.1
prev_data[0] hold                          108.1       108.2        93.7        93.7        88.2        88.1
prev_valid setup                           -43.3       -43.2       -47.4       -47.4       -47.2       -47.3
prev_valid hold                            152.0       151.9       117.1       117.0       100.8       100.9
res_ready setup                             59.8        59.8        38.9        38.9        32.3        32.3
res_ready hold                             142.5       142.6       110.8       110.9        93.5        93.4
res_data[0] clock to output, late          395.7       395.7       279.4       279.3       214.9       214.9
res_data[0] clock to output, early         363.1       363.2       259.9       260.0       202.1       202.2
res_valid clock to output, late            388.2       388.2       274.6       274.5       211.3       211.3
res_valid clock to output, early           355.8       355.9       254.9       255.1       198.5       198.5
luma_ready clock to output, late           471.5       470.9       330.5       330.2       251.9       251.4
luma_ready clock to output, early          431.3       431.5       304.4       304.5       232.8       232.9
prev_ready clock to output, late           519.9       519.1       360.5       360.1       274.0       273.9
prev_ready clock to output, early          474.8       475.2       337.6       337.6       258.2       258.4
res_data[36] clock to output, late         388.0       388.0       273.1       273.0       209.1       209.0
res_data[36] clock to output, early        354.1       354.3       253.7       253.7       197.2       197.2
res_data[37] clock to output, late         400.8       400.9       281.5       281.4       214.9       214.8
res_data[37] clock to output, early        363.8       364.0       260.5       260.5       202.1       202.1
core_clk insertion, early                  173.6       173.5       128.0       127.9       102.9       102.8
core_clk insertion, late                   229.9       229.9       170.5       170.3       141.0       141.1
====================================  ==========  ==========  ==========  ==========  ==========  ==========

None of these arcs passes through a bank. Every figure on a path through a
bank rests on its single Liberty view, which serves as typical only, and is
therefore an estimate.
