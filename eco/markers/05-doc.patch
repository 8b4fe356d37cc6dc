diff --git a/doc/integration.rst b/doc/integration.rst
index dcc49ed..6ddc804 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -13,6 +13,11 @@ Every port, packet and result field, the handshake, the reset edges and the
 latency schedule are given in *burrow-rhe interface*. These notes add what you
 need to place the block in the SoC.
 
+These are the notes of release 1.1. Release 1.1 sets a start-of-frame and an
+end-of-line marker in the result word, and is built as an ECO on the routed
+database of release 1.0 (commit 913fe00). Its ports, pins, outline, schedule
+and latency are those of release 1.0.
+
 Stream connections
 ------------------
 
@@ -33,9 +38,8 @@ result   ``res_valid``,            fusion block   one result per grid point
 Neither input stream carries framing. The block finds packet, strip and frame
 boundaries by counting beats with the geometry of the last good packet, and it
 counts band rows from reset on. The fusion block cannot align results to its object
-lists by a constant cycle count, because the latency is not constant. It can
-use the schedule in *burrow-rhe interface*, section *Schedule and latency*,
-or count results, which come strictly in input order.
+lists by a constant cycle count, because the latency is not constant. It
+aligns them by the markers instead (see *Frame and line markers* below).
 
 Once the first frame has drained, each result leaves at the latency that the
 input order forces: 16 cycles after the beat that completes its window at the
@@ -48,6 +52,31 @@ interval does. These are the testbench's workload runs at commit ``4116648``
 (``make latency-figures``), and the interface description gives them by
 position in the strip.
 
+Frame and line markers
+----------------------
+
+Result bit 36 (flag 4) marks the first result of every frame and bit 37
+(flag 5) the last result of every grid row of every strip, as *burrow-rhe
+interface*, section *Result markers*, specifies. Connect ``res_data[37:36]``
+to the fusion block with the rest of the word. In release 1.0 these two bits
+were always 0, so a receiver that checks flags 7:4 for zero must now check
+only flags 7:6.
+
+The fusion block counts results from each start of frame and each end of
+line, which gives the strip, grid row and column of every result without any
+cycle count. For that it needs the geometry (``S`` and ``R``) of every frame,
+which firmware knows from the packets it writes. A frame holds ``S x R`` ends
+of line. A count that does not come out so shows a result lost or added on
+the way, a frame cut short by a reset, or a bad packet that was meant to
+change the geometry, whose frame the block processes with the old ``S`` and
+``R``. The first result after every reset is a start of frame, so the fusion
+block can drop a partial frame and count again from there. A geometry that
+differs from the one firmware sent means the block has lost step, and you must
+reset it and restart both sources (see *Restart after reset*).
+
+The DMA sends back bits 31:0 of each result as the next frame's band, and the
+markers lie outside them, so the band and the DMA are unchanged.
+
 Restart after reset
 -------------------
 
@@ -78,7 +107,8 @@ results carry the packet error flag, and the DMA should not use them as a
 band for later frames without knowing that the settings held. Two cases lose
 step for good: a bad packet that was meant to change the geometry, and a
 frame sent with no packet. Reset the block and restart both sources when
-results show the packet error flag and the geometry may have changed.
+results show the packet error flag and the geometry may have changed, or when
+the markers show a geometry other than the one firmware sent.
 
 Band order
 ----------
@@ -153,11 +183,14 @@ clock. Clock gates (``rhe_clock_gate``, around the kit's integrated clock
 gate) take their test enable from ``scan_en``, so every register shifts in
 scan mode. Each bank gates its own read and write clocks with its enables.
 The block's Liberty models give the clock insertion delay. In the routed layout
-the port registers are clocked 217 ps after the pin on average at SS, with
-25 ps of skew between them, and 131 ps at FF with 13 ps of skew (runs, record
-11). The banks' clock gates hang three levels up the tree, so each bank is
-clocked 2 to 14 ps at FF ahead of the registers that launch its inputs, which
-meets part of the banks' 50 ps hold.
+of release 1.1 the port registers are clocked 217 ps after the pin on average
+at SS, with 25 ps of skew between them, and 131 ps at FF (runs, record 14),
+as in release 1.0. The eight flops of the markers hang on the leaf of the
+clock tree that clocks the neighbouring result port registers, so
+``res_data[37:36]`` leave with the rest of the word. The banks' clock gates
+hang three levels up the tree, so each bank is clocked 2 to 14 ps at FF ahead
+of the registers that launch its inputs, which meets part of the banks' 50 ps
+hold (release 1.0, record 11; the ECO leaves the tree as it is).
 
 Reset
 -----
@@ -178,9 +211,36 @@ the first global placement, and after the clock tree is built each chain is
 ordered by clock net, latest arrival first, so that no link runs from an
 earlier clock branch to a later one. ``scan_en`` must be held at 0 in functional operation and at
 1 during shift. Shift runs at 100 MHz (10 ns), with 4 ns of input and output
-delay on every port. Each chain holds 1,039 or 1,040 flops. Chains 3, 6 and
-9 pass the shifted data as it is, and the others invert it. The reset
-synchroniser's first stage is the one flop outside every chain.
+delay on every port. The reset synchroniser's first stage is the one flop
+outside every chain.
+
+The scan flop has only an inverted output, so a chain inverts the shifted
+data exactly when its length is odd. In release 1.0 each chain holds 1,039 or
+1,040 flops. Chains 3, 6 and 9 pass the shifted data as it is, and the others
+invert it. Test programs written for release 1.0 rely on this polarity.
+
+Release 1.1 adds eight scan flops: the six bits of the column count and the
+two marker registers at the result port. They join the existing chains, and
+every chain gains an even number of them (zero included). Each chain
+therefore keeps the polarity given above, and its length stays within 10% of
+its release 1.0 length and of every other chain. All eight join chain 9,
+between two result port registers, so chain 9 holds 1,048 flops and still
+passes the shifted data as it is. Every other chain keeps its release 1.0
+length:
+
+=========  ==================  ==================  ==============
+Chain      Release 1.0 flops   Release 1.1 flops   Shifted data
+=========  ==================  ==================  ==============
+0, 1, 2    1,039 each          1,039 each          inverted
+3          1,040               1,040               as it is
+4, 5       1,039 each          1,039 each          inverted
+6          1,040               1,040               as it is
+7, 8       1,039 each          1,039 each          inverted
+9          1,040               1,048               as it is
+=========  ==================  ==================  ==============
+
+``make eco-scan-shift`` shifts every chain of the release 1.1 netlist and
+compares each chain's polarity and length with release 1.0's.
 
 Power
 -----
@@ -192,35 +252,47 @@ and M2 rails, straps on M5 and M6, and the M8 and M9 mesh.
 The block's own static IR drop is held to 3% of each rail at the workload's
 power, with each bank counted at its Liberty figure plus the specification's
 1.5 mW. The drop in the SoC grid up to the M9 straps adds to it, so the two
-levels must share the budget. The sign-off run of record 11 measured 47.3 mW
+levels must share the budget. The sign-off run of record 14 measured 47.3 mW
 at TT on the workload on that basis (29.2 mW of it in the banks) and a drop
-of 0.54% on each rail, fed from the block's own M9 straps. Leave the rest of
-the 3% to the SoC grid.
+of 0.54% on each rail, fed from the block's own M9 straps, on the layout of
+release 1.1, which is 0.04 mW more than release 1.0.
+Leave the rest of the 3% to the SoC grid.
 
 Hand-off views
 --------------
 
-``make handoff`` builds every view from the routed database and gathers them
-in ``build/handoff`` with the specification, the interface description and
-these notes. A reader of that folder needs only the ASAP7 kit. The views
-exist, but the block is not signed off: the latency target of the
-requirements is missed (interface description, section Schedule and
-latency).
-
-=====================  ==================================================  ==================
-View                   Content                                             Status
-=====================  ==================================================  ==================
-GDS                    merged layout of the macro, the kit's cells         produced; banks
-                       included; the eight banks are instances of an       empty
+``make handoff`` builds every view of release 1.1 from the ECO's routed
+database and gathers them in ``build/handoff`` with the specification, the
+interface description and these notes. A reader of that folder needs only
+the ASAP7 kit. ``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0's views
+in ``build/handoff-1.0`` the same way. The views exist, but the block is not
+signed off: the latency target of the requirements is missed (interface
+description, section Schedule and latency). Release 1.1 leaves that target as
+it is.
+
+The ECO keeps every port of release 1.0 with its pin, layer and
+order, and the outline, so the abstract LEF has the same outline and pins as
+release 1.0 and the block drops into the same place in the SoC. The other
+views come from the ECO's database. In release 1.0 ``res_data[37:36]`` are
+driven by tie cells and have no timing arc in the Liberty views. In release
+1.1 they come from registers like every other result bit, so the views give
+them clock-to-output arcs.
+
+=====================  ==================================================  ==============================
+View                   Content                                             Release 1.1
+=====================  ==================================================  ==============================
+GDS                    merged layout of the macro, the kit's cells         from the ECO's database
+                       included; the eight banks are instances of an
                        empty cell, ``fakeregfile_128x64``
-abstract LEF           outline, signal pins, ``VDD`` and ``VSS`` on M9,    produced
-                       obstructions on M1 to M7 over the whole block
+abstract LEF           outline, signal pins, ``VDD`` and ``VSS`` on M9,    outline and pins as in
+                       obstructions on M1 to M7 over the whole block       release 1.0
                        except one spacing around each pin
-Liberty SS, TT, FF     timing of the ports at each corner                  produced
-netlist                routed netlist, scan chains included                produced
-SPEF                   parasitics of the routed block                      produced
-SDC                    one file per mode, ``func`` and ``shift``           produced
-=====================  ==================================================  ==================
+Liberty SS, TT, FF     timing of the ports at each corner                  from the ECO's database
+netlist                routed netlist, scan chains included                from the ECO's database
+SPEF                   parasitics of the routed block                      from the ECO's database
+SDC                    one file per mode, ``func`` and ``shift``           the same budgets, written from
+                                                                           the ECO's database
+=====================  ==================================================  ==============================
 
 The kit has no layout of the bank, so you must fill the cell
 ``fakeregfile_128x64`` (8.360 x 33.600 um, origin at 0 0) with the memory's
@@ -247,7 +319,9 @@ uncertainty, which you supply. Setup and hold are the larger of the rise and
 fall requirements at the pin, clock to output is taken with 5.76 fF on the
 pin, and insertion is the earliest and latest clock arrival at a register.
 All figures are in ps and without derates, as the views give them. On the
-final database of run 11 every arc agrees within 0.3 ps:
+final database of release 1.1 (run 14) every arc agrees within 0.5 ps, and the
+hand-off timing check holds setup at SS (+86.46 ps) and hold at FF (+8.61 ps)
+within 0.1 ps of the routed database:
 
 ====================================  ==========  ==========  ==========  ==========  ==========  ==========
 Arc                                      SS view    SS block     TT view    TT block     FF view    FF block
@@ -260,20 +334,33 @@ prev_data[0] setup                          10.1        10.1       -13.3       -
 prev_data[0] hold                           72.3        72.4        68.4        68.5        66.3        66.2
 prev_valid setup                            14.8        14.9       -10.2       -10.2       -19.8       -19.8
 prev_valid hold                             76.6        76.6        71.1        71.1        70.3        70.3
-res_ready setup                            118.7       118.8        64.2        64.2        37.9        37.8
-res_ready hold                             104.7       104.8        86.7        86.8        77.0        77.0
-res_data[0] clock to output, late          386.5       386.5       274.5       274.3       211.0       211.1
-res_data[0] clock to output, early         356.9       357.0       257.2       257.3       200.1       200.2
-res_valid clock to output, late            389.8       389.8       276.2       276.0       211.1       211.1
-res_valid clock to output, early           359.2       359.3       257.5       257.6       198.8       198.8
+res_ready setup                            123.7       123.7        67.8        67.8        42.0        41.9
+res_ready hold                             102.6       102.8        84.1        84.1        75.0        75.0
+res_data[0] clock to output, late          386.8       386.8       274.7       274.5       211.2       211.2
+res_data[0] clock to output, early         357.1       357.3       257.4       257.5       200.2       200.3
+res_valid clock to output, late            405.2       404.8       285.8       285.6       218.4       218.4
+res_valid clock to output, early           374.4       374.8       266.7       266.8       205.4       205.5
 luma_ready clock to output, late           416.3       416.0       294.6       294.6       226.2       226.0
 luma_ready clock to output, early          378.3       378.4       272.8       272.9       212.1       212.1
 prev_ready clock to output, late           445.7       445.4       314.5       314.3       242.4       242.1
 prev_ready clock to output, early          408.1       408.2       293.8       293.9       227.7       227.7
+res_data[36] clock to output, late         393.9       394.0       278.4       278.4       213.2       213.2
+res_data[36] clock to output, early        363.8       364.0       260.5       260.8       201.7       201.8
+res_data[37] clock to output, late         417.8       417.5       293.9       294.0       224.0       224.0
+res_data[37] clock to output, early        385.6       385.8       274.6       274.9       211.5       211.6
 core_clk insertion, early                  182.0       182.1       135.6       135.6       109.4       109.3
 core_clk insertion, late                   243.7       243.7       180.7       180.6       146.6       146.6
 ====================================  ==========  ==========  ==========  ==========  ==========  ==========
 
+Against release 1.0's views (run 11), the markers gain their clock-to-output
+arcs, and the arcs of ``res_valid`` and ``res_ready`` move, because the copied
+logic of the markers loads the ``res_ready`` input net and the net of the
+``res_valid`` register. ``res_valid`` leaves 15.4 ps later at SS (9.6 ps at TT,
+7.3 ps at FF), ``res_ready`` must arrive 5.0 ps earlier at SS (3.6 and 4.1 ps
+at TT and FF), and its hold requirement falls by 2.0 to 2.6 ps. All of them
+stay within the port budgets (sign-off run 14), but you must time the SoC
+with release 1.1's views. Every other arc is within 0.3 ps of release 1.0's.
+
 None of these arcs passes through a bank. Every figure on a path through a
 bank rests on its single Liberty view, which serves as typical only, and is
 therefore an estimate. The hold requirements at the input pins, 63 to 105 ps,
diff --git a/doc/interface.rst b/doc/interface.rst
index f7cd740..1c44150 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -9,6 +9,10 @@ search half-range ``H`` (``SEARCH_HALF_RANGE``, planned 3). The arithmetic
 behind every result field is defined in the *burrow-rhe specification*, which
 this description follows.
 
+This description is of release 1.1, which adds a start-of-frame and an
+end-of-line marker to the result word (section *Result markers*). The ports,
+the streams, the schedule and every other field are those of release 1.0.
+
 Ports
 -----
 
@@ -242,7 +246,11 @@ Flag  ``res_data``  Name          Set when
                                   and ``m`` or ``r1`` saturated, or ``h``
                                   saturated
 3     35            packet error  the packet in front of this frame was bad
-7:4   39:36         zero          never
+4     36            start of      the point is the first of its frame (strip 0,
+                    frame         grid row 0, local column 0)
+5     37            end of line   the point is the last of its grid row (local
+                                  column 39)
+7:6   39:38         zero          never
 ====  ============  ============  =================================================
 
 A point with no match (candidate 0 invalid, which includes an invalid warp)
@@ -252,6 +260,72 @@ defined in the *burrow-rhe specification*, sections *Warp* to *No match*.
 A candidate is valid when its row lies in the frame and the point's band
 window, and its column lies in the frame and in the band row's columns.
 
+Result markers
+--------------
+
+Flags 4 and 5 let a receiver place every result in its frame by counting.
+Each frame of ``S`` strips and ``R`` grid rows has exactly one start of frame,
+on its first result, and ``S x R`` ends of line, on every 40th result counted
+from the start of frame. Both flags are clear on every other result, and no
+result carries both. The end of a strip is not marked apart, because every
+strip has ``R`` rows of 40 results.
+
+The markers follow the geometry with which the block processes the frame. The
+frame behind a bad packet is processed with the last good ``S`` and ``R``, so
+its markers lie where that geometry puts them. The first result after a reset
+is always a start of frame. The markers hold for every geometry that a good
+packet can set and at every search half-range. They lie outside bits 31:0, so
+the band that the DMA sends back is the same as in release 1.0.
+
+The markers are part of ``res_data`` and change only with it. Like the rest of
+the word they are not defined while ``res_valid`` is low, and they hold while
+``res_valid`` is high and ``res_ready`` is low. This example shows a frame of
+``S = 2`` and ``R = 8`` at the result port. Each row gives the port at one
+rising edge of ``core_clk``, and ``(j, y, xl)`` is the strip, grid row and
+local column of the result on ``res_data``.
+
+=====  ===========  ===========  ==================  ===========  ===========  =====
+Edge   res_valid    res_ready    Result              Bit 37       Bit 36       Taken
+=====  ===========  ===========  ==================  ===========  ===========  =====
+e      1            1            (0, 5, 38)          0            0            yes
+e+1    1            1            (0, 5, 39)          1            0            yes
+e+2    1            0            (0, 6, 0)           0            0            no
+e+3    1            1            (0, 6, 0)           0            0            yes
+e+4    1            1            (0, 6, 1)           0            0            yes
+f      1            1            (1, 7, 38)          0            0            yes
+f+1    1            1            (1, 7, 39)          1            0            yes
+f+2    0            1            none                not defined  not defined  no
+f+3    1            1            (0, 0, 0), next     0            1            yes
+                                 frame
+f+4    1            1            (0, 0, 1)           0            0            yes
+=====  ===========  ===========  ==================  ===========  ===========  =====
+
+Edges ``e`` to ``e + 4`` show the end of grid row 5 of strip 0 and the start of
+row 6, with one cycle of ``res_ready`` low, during which the word holds. Edges
+``f`` to ``f + 4`` show the last point of the frame and the first of the next,
+here with one cycle of ``res_valid`` low between them. Two frames can also
+follow each other with no such cycle.
+
+The fusion block can use the markers in three ways.
+
+* **Placing results.** Count the ends of line ``n`` since the last start of
+  frame, and the results ``xl`` since the last end of line or start of frame.
+  The result then belongs to strip ``j = n div R``, grid row ``y = n mod R``
+  and frame column ``40 j + xl``. Align heights to object lists by these
+  counts, never by a cycle count, because the latency from the completing luma
+  beat is not constant (section *Schedule and latency*).
+* **Lost or extra results.** The block never drops or repeats a result. If an
+  end of line falls anywhere but on every 40th result, or a start of frame
+  comes before ``S x R`` ends of line, a result was lost or added between the
+  port and the receiver, or a reset cut the frame short. Discard the frame and
+  start counting again at the next start of frame.
+* **Geometry.** The number of ends of line between two starts of frame is
+  ``S x R`` of the geometry with which the frame was processed. If it differs
+  from the geometry that firmware sent while every end of line fell in place,
+  that frame's packet was bad (its results also carry the packet error flag),
+  and the block is out of step with both streams until a reset (section
+  *Packet errors*).
+
 Configuration packets
 ---------------------
 
@@ -666,7 +740,8 @@ c + 4      the first transfer can be taken
    * - result
      - A result can still be taken at edge a + 2. From edge a + 3 on none is
        offered, and the results still in the block are discarded.
-     - ``res_valid`` rises with the first result of the first frame.
+     - ``res_valid`` rises with the first result of the first frame, which
+       carries the start of frame flag.
 
 A reset also returns the shadow set to its reset values.
 
diff --git a/doc/spec.rst b/doc/spec.rst
index 250c3d4..f1700af 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -13,6 +13,11 @@ This document is the reference for the RTL, the bit-exact reference model and
 the testbench. The ports, packets and result word are tabulated again in the
 interface description, which must agree with it.
 
+This is the specification of release 1.1. Release 1.1 adds a start-of-frame
+and an end-of-line marker to the result word (section *Result markers*) and
+changes nothing else. It is built as an ECO on the routed database of release
+1.0 (commit 913fe00), whose specification stands in that commit.
+
 Notation
 --------
 
@@ -345,7 +350,7 @@ Bits   Field
 63:48  ``h``, height in millimetres (s16)
 47:40  ``conf`` (u8)
 39:32  flags: bit 0 match, bit 1 edge, bit 2 saturated, bit 3 packet error,
-       bits 7:4 zero
+       bit 4 start of frame, bit 5 end of line, bits 7:6 zero
 31:16  census of the point
 15:4   ``r1`` (s12)
 3:0    ``w1`` (u4)
@@ -355,6 +360,62 @@ Flag ``saturated`` is set when the warp is invalid, or when ``xw``, ``yw`` or
 ``slope`` saturated; when the point has a match and ``m`` or ``r1`` saturated;
 or when ``h`` saturated.
 
+Result markers
+--------------
+
+Flag bits 4 and 5 mark where a result lies in its frame, so that a receiver
+can place every result by counting markers instead of cycles:
+
+=========  ==========  ==============  ==================================================
+Flag bit   Result bit  Marker          Set on the result of
+=========  ==========  ==============  ==================================================
+4          36          start of frame  the first point of a frame (strip 0, frame row 0,
+                                       local column 0)
+5          37          end of line     the last point of every grid row of every strip
+                                       (local column 39)
+=========  ==========  ==============  ==================================================
+
+Both bits are clear on every other result. A frame of ``S`` strips and ``R``
+grid rows therefore has exactly one start of frame, on its first result, and
+``S x R`` ends of line, one on every 40th result counted from it. No result
+carries both markers.
+
+The markers follow the geometry with which the block processes the frame. A
+frame behind a bad packet is processed with the last good ``S`` and ``R``, and
+its markers lie at the positions of that geometry, while every result of it
+also has the packet error flag. If the bad packet was meant to change the
+geometry, the markers therefore show the old one. After a reset the first
+result is always a start of frame. A frame cut short by a reset has fewer ends
+of line than its geometry gives, because the reset discards its remaining
+results. In the stopped state no point is issued, so no marker is sent. The
+rules hold for every geometry that a good packet can set and at every search
+half-range ``H`` from 2 to 4.
+
+The markers lie outside the band format, so bits 31:0 of every result are
+those of release 1.0.
+
+Each frame's first point carries a frame mark through the pipeline, the same
+mark at which every unit loads its copy of the frame's coefficients, and the
+mark is stored with the result in the output buffer. The output register keeps
+a six-bit column count beside the result it holds. Whenever a result is loaded
+into the output register:
+
+* bit 36 takes the result's frame mark;
+* the count restarts at 0 when the result has the mark or follows an end of
+  line, and otherwise counts up by one;
+* bit 37 is set when the count reaches 39, and cleared otherwise.
+
+The count does not depend on ``S`` or ``R``, because every grid row of a strip
+has 40 points. The count and both marker bits change only when a result enters
+the output register, so a stall of ``res_ready`` holds them with the rest of
+the word.
+
+The count and the two marker registers have no reset. The first result after
+a reset carries the frame mark and restarts them, and ``res_data`` is not
+defined while ``res_valid`` is low. The marker logic adds eight flops (the
+count and the two marker bits), all of them scan flops, and no stage or stall
+to the pipeline.
+
 Band
 ----
 
@@ -468,6 +529,10 @@ the 76 cycles above. The extremes run of the same testbench, whose frames have
 8 grid rows and no gap, reaches 16 to 117 cycles in its fifth frame. The target
 is listed as a miss in the sign-off pending list.
 
+Release 1.1 makes its markers at the output register and adds no stage and no
+stall, so the schedule and the latency are those of release 1.0. The figures
+above were measured on release 1.0, and the latency target stays a miss.
+
 With both inputs always valid and ``res_ready`` high, the luma stream is never
 stopped inside a frame and results leave at one per cycle: 40 beats of a grid
 row bring 40 points. The workload run measures this as
@@ -587,6 +652,9 @@ The block has ten scan chains (``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``)
 stitched in layout. In the RTL ``scan_out`` is tied low and ``scan_in`` is
 unread. ``scan_en`` drives the test enable of every clock gate, so that shift
 reaches every register. ``scan_en`` must be low in functional operation.
+The eight flops of the result markers join the existing chains, an even
+number to a chain, so that no chain changes its polarity (integration notes,
+section *Scan*).
 
 Clock gating
 ------------
@@ -628,6 +696,10 @@ gives 204.336 x 92.880 um, 2.200:1. The core size is frozen in the flow
 settings, so a later netlist no longer moves the outline. The first freeze
 had a core of 194.130 x 86.400 um, on which the changed RTL placed at 55.1%.
 
+Release 1.1 places its new cells in free sites of release 1.0's routed
+layout, with every cell of release 1.0 left in place, so the outline, the pins
+and the banks do not move.
+
 The banks stand in two rows of four at the middle of the long axis, one row
 flush with the north core edge and one with the south. Each row holds two
 face-to-face pairs: the west bank of a pair is mirrored so that its pins, all
