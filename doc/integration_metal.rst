burrow-rhe metal fix: integration notes
=======================================

Release 1.6 is release 1.5, the spare-cell base of the low-power version, with
one change of function made in metal only: a point whose best candidate lies
at an end of the search range reports zero confidence. The ports, the port
cycles, the schedule, the latency and the band format are those of release
1.5, so the same ISP, DMA and result connections serve both. Everything not
given here is as in release 1.3's notes, which the hand-off folder holds as
``integration_1_3.rst``.

What the fix changes
--------------------

The block searches ``2H + 1`` candidate rows, ``k = -3`` to ``+3``, around the
warped row. When the least cost lies at ``k = -3`` or ``k = +3``, the true
minimum may lie beyond the range, so the parallax is only a bound. Up to
release 1.5 such a point could report a high confidence, and the filter
stepped toward a false height. From release 1.6 on, such a point has
``conf`` = 0 (specification, section *Search*).

The rest of the result word follows the rules you already use:

===============  ==============================================================
Field            Point whose best candidate is ``k = -3`` or ``+3``
===============  ==============================================================
flag ``match``   set, as before (candidate 0 is valid)
``conf``         0
``r1``           ``r0`` of the best candidate's band entry, since the filter
                 takes no step toward the new measurement
``h``            the height of that ``r1`` at this point
``w1``           the weight rule at ``conf`` = 0: ``w0 + 1`` (at most 15) when
                 ``conf_min`` is 0, ``w0 - 1`` (at least 0) otherwise
census, flags    unchanged
===============  ==============================================================

Note that ``h`` is the filtered height carried by the entry of candidate
``kb``, which lies three rows from the point's own warped row. It is not the
previous frame's height at the point itself. Give a result with ``conf`` = 0
and ``match`` set no weight in your fusion, as you would a point without a
match, and keep its height only as a placeholder.

Points whose best candidate lies inside the range keep their confidence, also
when a neighbour of the best candidate is invalid. This matters on the frame's
first and last grid rows, where the outer neighbour of ``k = 0`` lies outside
the frame, and where the band window cuts a candidate: those points still gain
weight. Points without a match are unchanged (``conf``, ``r1``, ``w1`` and
``h`` are 0).

``conf_min`` decides what happens to the weight of a range-end point. With
``conf_min`` above 0 its weight falls by one each frame that it stays at the
range end, so a persistent bound loses influence. With ``conf_min`` = 0 every
point gains weight each frame, whatever its confidence, so set ``conf_min``
above 0 when you want the weight to track confidence. The firmware needs no
other change.

How many points change
----------------------

The reference model runs every case of the level's testbench under both rules
(``make metal-cases``, which writes the figures with the cases). ``Changed``
counts the results that differ on the case's own streams. The ``fed back``
columns compare the case with the same case built under release 1.5's rule,
where each later frame's band is the previous frame's results, as your DMA
sends them, so they also count the points of the next frame that read a
changed entry. Heights are in millimetres.

=====================  ======  =======  =========  =========  ========  =========  =========
Case                   Points  Changed  |h| max    |h| mean   Fed back  Fed back   Fed back
                                        change     change     changed   |h| max    |h| mean
=====================  ======  =======  =========  =========  ========  =========  =========
workload               5,120   221      846        281.9      430       1,326      258.3
stalls                 2,880   130      1,001      304.0      266       1,001      260.5
reset                  2,880   49       669        209.9      60        669        207.4
frame                  7,680   60       512        136.4      98        512        133.0
strip_bottom           2,880   56       1,116      334.4      107       1,116      307.2
out_of_band            4,800   29       481        204.7      30        481        198.0
packet_errors          7,680   158      674        302.5      880       861        109.7
extremes               7,680   153      65,535     21,461.6   159       65,535     21,489.0
backpressure           6,880   161      669        219.4      291       669        200.1
outer_strip            23,040  599      372        98.0       774       372        95.2
range_end_conf_min_0   3,840   320      1,490      336.7      756       1,850      276.3
range_end_conf_min_96  3,840   358      1,060      291.2      717       1,292      268.3
=====================  ======  =======  =========  =========  ========  =========  =========

On the workload, 4.3% of the results change, every one of them a range-end
point. Their ``r1`` moves by 76 on average and 260 at most (in 2^-10 of the
height ratio), and their ``h`` by 282 mm on average and 846 mm at most.
``extremes`` runs scales of 65535, where ``h`` saturates under one rule or
both, which gives its changes of up to 65,535. The two ``range_end`` cases
are made to reach the rule, so their share of range-end points is higher
than on real traffic.

The change in the layout
------------------------

Release 1.6 is made on release 1.5's routed database, and every cell of
release 1.5 stays in its place, size and orientation, the fill too (run 42,
``signoff/burrow_rhe_metal.toml``, whose ``[frozen]`` table holds placement,
base layers and clock tree against release 1.5's final DEF with 0 changes).
The new select is built from four spares of island ``spare_1_5``: the two
inverters, the XOR2 and the AOI22, whose fourth input keeps its tie. Six gate
inputs of the score registers' cones move onto it. 7 spare inputs were cut
from their ties, 11 nets were routed anew on M2 to M5, and every other net
kept its wiring. 476 spare gates and the 80 spare flops are left for later
fixes; ``spares_used.txt`` in the hand-off folder gives the mapping.

The masks that change are those of these layers, from the comparison of the
merged shapes of each layer of release 1.5's GDS with release 1.6's
(``make masks``; ``masks.rst`` in the hand-off folder):

=========  ========  ====================
Layer      GDS       Change
=========  ========  ====================
M2         20/0      changes
V1         21/0      changes
V2         25/0      changes
M3         30/0      changes
V3         35/0      changes
M4         40/0      changes
V4         45/0      changes
M5         50/0      changes
M1, M6 to  others    unchanged
M9, V5 to
V8, base
=========  ========  ====================

The sign-off command counts the VIA12s that the fix lands on cell pins as
changes of M1, although their M1 shapes lie inside the pins and the M1 mask
is unchanged, so the level's sign-off ends open on that one item, which
stands in the open items as a limit of the command.

Timing, scan and power
----------------------

The fix's own paths keep at least 177.9 ps of setup at SS and 52.2 ps of
hold at FF at the score registers, against 179.9 and 44.1 ps in release 1.5,
and every other figure is release 1.5's: setup +42.4 ps at SS, hold +4.5 ps
at FF, port registers within 31.6 ps of their mean, 40.06 mW at TT on the
workload. The scan chains and every register's clock are release 1.5's
(``make metal-chains``), so release 1.5's chain table holds. Time the SoC
with release 1.6's Liberty views, which are made from its own routed
database.

Hand-off views
--------------

``make handoff HANDOFF_RELEASE=1.6`` builds the views from the level's routed
database in ``build/handoff-1.6``, with the level's specification and
interface description, these notes, the notes of releases 1.5, 1.3 and 1.1,
the island table, the list of masks that change and the spares used. It
checks them as release 1.5's are checked: the GDS and LEF against the layout,
the LEF against release 1.1's, the hand-off timing in fresh sessions and the
Liberty views against the block's own timing.
