burrow-rhe six-bank derivative: integration notes
=================================================

Release 1.4 is release 1.3, the low-power version with band read reuse and
the frame and line markers, at search half-range 2: five candidates and six
banks in a smaller outline of its own. Every port, packet, band beat, result
bit and timing target of release 1.3 stays, and the same firmware and DMA
programs run on it, but the search reaches fewer rows, so what those programs
can ask of the block narrows. These notes give what differs from release 1.3.
Everything else is as in release 1.3's notes, which the hand-off folder holds
as ``integration_1_3.rst``, and release 1.1's, held as ``integration_1_1.rst``.

Figures come from the level's recorded sign-off run of
``signoff/burrow_rhe_h2.toml`` (run 35) and from the project's checks on the
same layout, unless another run is named.

What changes for the system
---------------------------

================================  ===========================  ===========================
Item                              Release 1.3                  Release 1.4
================================  ===========================  ===========================
Search half-range ``H``           3                            2
Candidates                        7, rows ``yi - 3`` to        5, rows ``yi - 2`` to
                                  ``yi + 3``                   ``yi + 2``
Residual parallax searched        3 rows either side           2 rows either side
Banks, band rows held             8, 40                        6, 30
Band window, ``V``                39 rows, 19                  29 rows, 14
Search whole while ``|d| <=``     16                           12
Search cut short at ``|d|``       17 to 19                     13 and 14
No match from ``|d|``             20                           15
DMA ahead of the next point       up to row ``y + s + 20``     up to row ``y + s + 15``
Band residency waits for row      ``y + s + 19``               ``y + s + 14``
Latency, first frame after reset  113 to 300 cycles            113 to 252 cycles
Latency, later frames             16 to 117 cycles with a      16 to 117 cycles with a
                                  300-cycle blanking gap, 50   300-cycle blanking gap, 50
                                  to 193 without               to 193 without
Outline, um                       204.336 x 92.880             194.832 x 88.560
Pins                              release 1.1's                release 1.1's names, edges,
                                                               layers and order, spread
Scan chains                       0 to 8: 1,048, 9: 1,049      0: 1,022, 1 to 9: 1,023
Clock                             941 ps, mean arrival at      941 ps, mean arrival at
                                  the port registers 214.5 ps  the port registers 204.1 ps
                                  at SS                        at SS
Power at TT on the workload       39.77 mW                     33.86 mW
================================  ===========================  ===========================

``d = yi - (y + s)`` is a point's band offset: the warped row against the
middle of its band window (specification, section *Search range at H = 2*).
A search that is cut short can still match on the candidates that remain in
the window, and a point with ``|d|`` of 15 or more has no match, since
candidate 0 lies outside the window. A residual parallax of three rows or
more is found at an edge candidate or not at all. Keep the band offset ``s``
within 12 rows of the warped row over the frame, as the geometry allows, for
a whole search at every point.

The configuration packet, the range of ``s`` (-15 to 15) and the band beat
format are release 1.3's. ``prev_ready`` follows the retirement rule over 30
band rows instead of 40, so it falls earlier in a strip: the DMA can run
ahead of the next point to be issued up to row ``y + s + 15``. The schedule
``T(i) = max(C(i) + 16, B(i) + 18, T(i - 1) + 1)`` keeps its form, with
``V`` = 14 in ``B(i)``. On the testbench's workload (``R = 16``, ``s = -1``)
the first frame after reset waits for 14 band rows instead of 16, so its
latency ends at 252 cycles instead of 300. The later
frames have release 1.3's figures, since there the luma order decides (make
``h2-latency-figures``, run 33). The requirements' latency target of at most
17 cycles, constant, is missed, as in every release.

Pins and outline
----------------

The outline is 194.832 x 88.560 um (17,254.3 um2, 2.200:1), derived from the
level's own netlist (specification, section *Size and floorplan*). The pins
have release 1.1's names, edges, layers and widths, in release 1.1's order
along each edge: the stream pins and the clock on the west edge, the result
pins on the east edge and the scan pins on the south edge. Each pin moves
along its edge in proportion between the 2 um corner keep-outs onto a track of
its layer, and the clock stays in the middle of the west edge (44.28 um). The
floorplan check compares the order on every edge with release 1.1's pin
table. Place the block on the same grid as release 1.1: its origin on a
multiple of 1.728 um in x and 0.192 um in y.

The six banks stand in two rows of three at the middle of the long axis. In
each row the middle and east banks face each other across a 10 um pin
channel, and the west bank faces a channel of its own. The core is
188.352 x 84.240 um, with the channel between the bank rows 17.04 um high.

The table below gives every signal pin with its edge, layer and the centre of
its shape, and the supply straps, in um from the die's lower left corner. It
is generated from the routed DEF by ``scripts/pin_table.py`` (``make
h2-pin-table-write``); ``make h2-pin-table`` fails when the committed table
and the DEF differ, and ``make h2-pin-table-broken`` shows it failing on
release 1.3's DEF. The abstract LEF holds the same shapes.

.. include:: pins_h2.rst

Clock
-----

``core_clk`` runs at 941 ps in functional mode and at 10 ns in shift. The
tree is the level's own:

=======  ======================  ======================  ===================
Corner   Mean arrival at the     Port registers within   Release 1.3 mean
         port registers, ps      the mean, ps            arrival, ps
=======  ======================  ======================  ===================
SS       204.1                   10.5                    214.5
TT       150.6                   7.5                     160.9
FF       121.2                   6.7                     131.1
=======  ======================  ======================  ===================

The sign-off bound on the port registers' skew from the mean is 47 ps. The
clock pins' slew is at most 25.2 ps at TT. Each bank's clock gates hang as in
release 1.3. The south banks are clocked 13 to 16 ps at FF ahead of the
registers that launch their inputs and the north banks 6 to 9 ps, which meets
the banks' hold with one hold cell, on a bank enable (``make h2-hold-report``).
The worst bank input keeps 427.6 ps of setup at SS and 19.3 ps of hold at FF,
by the bank's single typical view.

Port budgets
------------

The port budgets are release 1.3's, in ps, each counted from the clock pin of
the register nearest the mean clock arrival at the port registers, as the
hand-off SDC states it (``set_input_delay`` and ``set_output_delay``, minimum
0 on every port, inputs driven by a ``BUFx4`` cell and outputs loaded with 5
fF). The slacks are the sign-off run's worst per group, in functional mode
(run 35; setup at SS, hold at FF):

================================  =========  ===============  =========  ========
Ports                             Direction  Budget outside,  Setup, ps  Hold, ps
                                             ps
================================  =========  ===============  =========  ========
``luma_valid``, ``luma_data``     input      376              +280.0     +7.0
``prev_valid``, ``prev_data``     input      470              +252.5     +9.8
``res_ready``                     input      423              +141.5     +12.9
``luma_ready``                    output     423              +225.8     +95.0
``prev_ready``                    output     423              +209.1     +107.6
``res_valid``, ``res_data``       output     470              +249.6     +58.0
================================  =========  ===============  =========  ========

Every stream port is registered next to its pin except ``res_ready``, which
enables the output register in the same cycle, as in release 1.1. Shift mode
keeps release 1.1's 4 ns of input and output delay on every port at 10 ns.
``core_rst_n`` has a maximum delay of 941 ps from the pin to the
synchroniser.

Bank count
----------

Six banks is not a power of two, so the warp's bank select can name a bank
that does not exist where eight banks cannot. A point whose centre candidate
is invalid reads no bank, but the row count made from it can leave the 30 rows
held and turn the bank rotation past bank 5. The level therefore counts such
a point as band row 0 (``derivative/04-rtl-band-count.patch``; specification,
section *Band*). Any derivative whose bank count is not a power of two,
half-range 4 with ten banks among them, needs the same rule; releases 1.0 to
1.3 have eight banks and keep their RTL. The assertion
``bank_select_in_range`` (``checkers/reuse_premises.sv``) checks at every
point of the level's testbench runs that the selected bank is below the bank
count; ``make h2-premises`` runs it on release 1.4 and ``make lp-premises`` on
release 1.3, and ``make premises-broken`` shows it failing on release 1.4's
RTL without the rule. ``make h4-bank-select`` runs release 1.3's RTL at
half-range 4: without the rule the assertion fails 40 times in
``slot_rewrite``, and with it every point selects one of the ten banks
(run 37).

Scan
----

The level has ten chains stitched by location and ordered by clock arrival,
as in release 1.3, with lengths of their own. The scan flop has only an
inverted output, so a chain inverts the shifted data exactly when its length
is odd.

You must pulse ``core_rst_n`` (at least five rising edges of ``core_clk``)
after scan shift and before functional traffic, as in release 1.3: shift
loads each bank's held address and valid flag with chain data, and the reset
clears them. ``scan_en`` must be held at 0 in functional operation and at 1
during shift, which runs at 100 MHz. The reuse logic's flops sit in the
chains like any other register.

=========  =========  ==============
Chain      Flops      Shifted data
=========  =========  ==============
0          1,022      as it is
1 to 9     1,023      inverted
=========  =========  ==============

``make h2-final-scan-shift`` shifts 4,157 bits through every chain of the
routed netlist and checks each chain's length and polarity.

Power
-----

The sign-off run measured 33.86 mW at TT on the level's workload run of the
testbench at 941 ps, with each bank counted at its Liberty figure plus the
specification's 1.5 mW. The level's workload case is release 1.1's workload
made at half-range 2 by the same generator, so the two runs carry the same
frames but not the same bank traffic:

==========================  ===========  ===========
Group, mW                   Release 1.3  Release 1.4
==========================  ===========  ===========
Banks                       21.92        16.81
Clock network               5.08         4.99
Registers                   9.34         8.96
Logic                       3.43         3.10
Total                       39.77        33.86
==========================  ===========  ===========

The static drop is 0.55% on ``VDD`` and 0.58% on ``VSS``, fed from the
block's own M9 straps. SLVT cells make up 7.0% of the routed netlist and 62%
of its cell leakage at TT (30.5 of 48.8 uW by the kit's Liberty, ``make
h2-leakage``).

Hand-off views
--------------

``make handoff HANDOFF_RELEASE=1.4`` builds the level's views from its routed
database and gathers them in ``build/handoff-1.4`` with the level's
specification and interface description, these notes, and release 1.3's and
release 1.1's notes. The views are the same kinds as release 1.3's: the GDS
with the six banks as the empty cell ``fakeregfile_128x64``, the abstract LEF
with the level's outline and release 1.1's pin names, Liberty at SS, TT and
FF, the routed netlist, the SPEF and one resolved SDC per mode, with the pin
table ``pins_h2.rst`` that these notes include. ``scripts/handoff_manifest.py``
lists every file of the folder with its size and SHA-256 checksum in
``MANIFEST.rst``, and fails when a view is missing, empty, of the wrong kind,
or when the netlist does not hold six banks. You must time the SoC with the
level's Liberty views. The block is not signed off: the
latency target of the requirements is missed, as in every release.

``make handoff`` reads the GDS and the LEF back against the routed database
and the level's floorplan; it times the hand-off netlist, SPEF and SDC in
fresh one-corner sessions of the open timer (setup +30.05 ps at SS, hold
+4.19 ps at FF, within 0.15 ps of the routed database read by the cell tables
alone); and it compares every Liberty view with the block's own timing on bit
0 of each port class: 102 of 102 edges within 2 ps, in fact within 0.5 ps.
The figures are in ps, without derates, as the views give them (the setup and
hold requirements are the worse of the rise and fall edges):

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                                      SS view    SS block     TT view    TT block     FF view    FF block
====================================  ==========  ==========  ==========  ==========  ==========  ==========
luma_data[0] setup                         -41.0       -41.0       -43.2       -43.2       -44.6       -44.5
luma_data[0] hold                          118.2       118.2        96.0        96.0        85.1        85.1
luma_valid setup                            -9.7        -9.7       -22.1       -22.1       -24.9       -24.9
luma_valid hold                            107.9       108.0        85.5        85.5        73.5        73.5
prev_data[0] setup                         -12.5       -12.5       -26.2       -26.1       -27.8       -27.8
prev_data[0] hold                           88.2        88.2        76.1        76.1        70.8        70.8
prev_valid setup                           -13.2       -13.2       -26.8       -26.9       -31.6       -31.6
prev_valid hold                            112.3       112.1        90.5        90.5        81.0        81.0
res_ready setup                            150.7       150.7        88.5        88.5        61.3        61.2
res_ready hold                             103.4       103.3        87.2        87.2        79.2        79.2
res_data[0] clock to output, late          348.6       348.4       246.8       246.7       189.8       189.7
res_data[0] clock to output, early         316.6       316.7       227.9       227.9       177.4       177.4
res_valid clock to output, late            364.4       364.3       257.5       257.4       197.8       197.7
res_valid clock to output, early           329.5       329.6       236.0       236.0       183.3       183.3
luma_ready clock to output, late           446.2       445.8       309.2       309.1       232.7       232.6
luma_ready clock to output, early          407.6       407.7       288.0       288.0       219.4       219.4
prev_ready clock to output, late           454.8       454.4       319.1       318.9       242.6       242.4
prev_ready clock to output, early          427.3       427.4       300.1       300.3       228.8       229.0
res_data[36] clock to output, late         352.8       352.7       249.6       249.5       192.3       192.2
res_data[36] clock to output, early        318.7       318.8       229.3       229.3       178.7       178.7
res_data[37] clock to output, late         355.3       355.1       251.8       251.7       194.2       194.1
res_data[37] clock to output, early        320.3       320.3       229.9       229.9       179.2       179.2
core_clk insertion, early                  147.0       146.9       109.7       109.7        89.2        89.2
core_clk insertion, late                   203.6       203.5       153.2       153.2       126.2       126.2
====================================  ==========  ==========  ==========  ==========  ==========  ==========

None of these arcs passes through a bank. Every figure on a path through a
bank rests on its single Liberty view, which serves as typical only, and is
therefore an estimate.

What stays open
---------------

- The block is not signed off: the requirements' latency of at most 17
  cycles, constant, is missed in every release (113 to 252 cycles in the
  first frame after reset, 16 to 117 in steady state with blanking). It is
  listed in ``signoff/pending`` and needs the owner's ruling.
- The bank has one Liberty view, typical only, so every figure on a path
  through a bank (setup, hold, the banks' share of power) is an estimate.
- The GDS holds the banks as an empty cell, ``fakeregfile_128x64``, to be
  filled with the bank layout.
- Two reuse mutants (02, a reset that keeps the held flag; 04, a write in the
  decision cycle that is ignored) survive the level's testbench. Their
  premises are asserted in simulation on every run, with no margin on the
  write distance (exactly three edges), and not proved.
- The Liberty views were compared with the block's own timing on bit 0 of
  each port class only, and the LEF, Liberty and SPEF carry the layout tool's
  name in a header line.
- Half-range 4 (ten banks) is accepted by the architecture but no release
  builds it; it needs the band count rule above, as ``make h4-bank-select``
  shows in simulation.
