Run 02: trial placement
=======================

The first full-size placement (make place at commit ``8b3cc95``, with flow scripts that were committed later in that session): floorplan
from the data flow, power grid, scan flops swapped in, first global placement,
chains stitched by location, repair, timing-driven placement and detailed
placement. The core was sized by the floorplan script for 53% starting
utilization at 2.2:1.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Placed cells, taps included            40,158
Utilization (cells, taps, banks)       52.99%
Die                                    199.6 x 90.7 um
WNS at SS, sign-off estimate           +42.4 ps
TNS at SS                              0
Scan chains                            10, 998 flops each
=====================================  ===========

Worst endpoints lay in the warp unit's numerator and reciprocal stages and in
the filter's height multiplier, each with more than 40 ps to spare, for
example::

   u_warp.u_plane_w.value[27]/D        873.42  831.02   42.40 (MET)
   u_back.u_filter.s7_step_lower[16]/D 860.40  815.70   44.70 (MET)

No RTL change was needed for timing. The placed timing was within the 5% of
the period that the trial asked for, with margin, so the run went on to the
clock tree and routing (run 04).
