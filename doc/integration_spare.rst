burrow-rhe spare-cell base: integration notes
=============================================

Release 1.5 is release 1.3, the low-power version, laid out anew with spare
cells. Its RTL, function, ports, port cycles, outline, pins and pin order are
release 1.3's, so it drops into the slot of releases 1.1 and 1.3. These notes
give what differs from release 1.3. Everything else is as in release 1.3's
notes, which the hand-off folder holds as ``integration_1_3.rst``, with
release 1.1's as ``integration_1_1.rst``.

Figures come from the sign-off run 41 of the level's configuration
(``signoff/burrow_rhe_spare.toml``) and from the project's checks on the same
layout, unless another run is named.

Spare islands
-------------

The block carries 40 spare islands on a grid of 8 columns by 5 rows over the
core, one at the centre of each grid cell (specification, section *Spare
cells*). Each island holds two scan flops, two inverters, two buffers, two
NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a hold buffer and its own
tie-high and tie-low cells, all LVT, in three rows within 2.5 x 0.8 um. Every
placement site lies within 19.6 um (Manhattan) of an island's cells, against
the plan's 25 um. The islands hold 640 cells and 77.6 um2, 1.1% of the
standard-cell area. ``spares_1_5.rst`` in the hand-off folder gives each
island's box and centre, generated from the final DEF.

A fix in metal reaches a spare's input by cutting its tie wire, and its output
through an M2 access point that no base wire covers. While the base was
routed, a blockage of a via landing's size covered one access point of every
spare gate's output. ``make spare-access`` finds at least two free access
points on every one of the 480 outputs of the final layout (median 4), with
the width, spacing, corner and end-of-line rules of the technology LEF.

Each island's gate inputs hang on its own tie cells (NAND2 and AOI22 high,
the rest low), so no spare output floats or toggles. The spare flops take
``D`` from the island's tie-low net. Their clock comes from an ungated leaf of
the tree, the nearest one to the island, and they are in the scan chains, so
a fix that uses one changes neither a chain nor the tree.

Scan
----

The 80 spare flops join the ten chains, which are stitched by location and
ordered by clock arrival as in release 1.3. The chains are the level's own,
so a test program must use this table:

=========  =========  ==============
Chain      Flops      Shifted data
=========  =========  ==============
0 to 8     1,056      as it is
9          1,057      inverted
=========  =========  ==============

``make spare-final-scan-shift`` shifts 4,293 bits through every chain of the
routed netlist and checks each chain's length and polarity. You must still
pulse ``core_rst_n`` after scan shift and before functional traffic, as for
release 1.3.

Power
-----

The sign-off run measured 40.06 mW at TT on the workload run of the
testbench at 941 ps, with each bank counted at its Liberty figure plus the
specification's 1.5 mW, against 39.77 mW for release 1.3 on the same run and
the goal of 40.5 mW. The groups come from the same power runs, and the
spares' own share from the run's power of each instance
(``scripts/spare_power.py``):

=============================  ===========  ===========  ========
Group, mW                      Release 1.3  Release 1.5  Change
=============================  ===========  ===========  ========
Banks                          21.922       21.923       +0.001
Clock network                  5.080        5.223        +0.142
Registers                      9.335        9.447        +0.112
Logic                          3.434        3.462        +0.028
Total                          39.772       40.055       +0.283
Leakage, part of the above     1.068        1.073        +0.005
=============================  ===========  ===========  ========

=============================  =====  ========  =======  =======
Spares, mW                     Cells  Internal  Leakage  Total
=============================  =====  ========  =======  =======
Scan flops                     80     0.107     0.0002   0.108
Gates and ties                 560    0.000     0.0005   0.001
=============================  =====  ========  =======  =======

The spare flops' clock pins add about 0.02 mW to the leaves that drive them
(80 pins of 0.49 fF at 0.7 V and 1.0625 GHz); the rest of the clock group's
rise comes from the level's own tree. The spare gates and ties leak 0.5 uW
and do not toggle. The static drop is 0.69% on ``VDD`` and 1.00% on ``VSS``.

Hand-off views
--------------

``make handoff HANDOFF_RELEASE=1.5`` builds the level's views from its routed
database and gathers them in ``build/handoff-1.5`` with the level's
specification and interface description, these notes, release 1.3's and
release 1.1's notes and the island table. The views are the same kinds as
release 1.3's. You must time the SoC with the level's Liberty views, because
its tree and logic are its own. The block is not signed off: the latency
target of the requirements is missed, as in every release.

Timing at sign-off is +42.4 ps of setup at SS and +4.5 ps of hold at FF.
The port registers are clocked within 31.6 ps of their mean at SS (bound 47
ps), at a mean of 216.7 ps, and within 12.8 ps at FF, at a mean of 131.4 ps.
The slowest clock edge, 34.9 ps at TT (bound 60 ps), is at
``spare_4_7_flop1``, a spare flop hung on a leaf whose buffer stands 38 um
away, since few ungated registers sit near the north-east islands.

``make handoff`` reads the GDS and the LEF back against the routed database
and the floorplan, and compares the LEF with release 1.1's in outline, pins
and layers; it times the hand-off netlist, SPEF and SDC in fresh one-corner
sessions of the open timer (setup +35.75 ps at SS, hold +4.80 ps at FF,
within 0.05 ps of the routed database read by the cell tables alone); and it
compares every Liberty view with the block's own timing on bit 0 of each port
class: 102 of 102 edges within 2 ps. The folder's ``MANIFEST.rst`` lists
every view with its size and SHA-256.
