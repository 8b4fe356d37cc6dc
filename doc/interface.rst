burrow-rhe interface
====================

burrow-rhe has one clock, one reset and three valid/ready streams. Pixels and
configuration packets arrive on the luma stream from the ISP, the previous
frame's band arrives on the prev stream from the DMA, and one 64-bit result
per grid point leaves on the result stream. The ports do not change with the
search half-range ``H`` (``SEARCH_HALF_RANGE``, planned 3). The arithmetic
behind every result field is defined in the *burrow-rhe specification*, which
this description follows.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 30 30

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Reset state
   * - ``core_clk``
     - in
     - 1
     - west, middle
     - period 941 ps
     - must run
   * - ``core_rst_n``
     - in
     - 1
     - west
     - asynchronous, max delay 941 ps to the synchroniser
     - low (asserted)
   * - ``luma_valid``
     - in
     - 1
     - west
     - input delay 376 ps
     - ignored
   * - ``luma_data``
     - in
     - 32
     - west
     - input delay 376 ps
     - ignored
   * - ``luma_ready``
     - out
     - 1
     - west
     - output delay 423 ps
     - low
   * - ``prev_valid``
     - in
     - 1
     - west
     - input delay 470 ps
     - ignored
   * - ``prev_data``
     - in
     - 64
     - west
     - input delay 470 ps
     - ignored
   * - ``prev_ready``
     - out
     - 1
     - west
     - output delay 423 ps
     - low
   * - ``res_valid``
     - out
     - 1
     - east
     - output delay 470 ps
     - low
   * - ``res_data``
     - out
     - 64
     - east
     - output delay 470 ps
     - not defined
   * - ``res_ready``
     - in
     - 1
     - east
     - input delay 423 ps
     - ignored
   * - ``scan_en``
     - in
     - 1
     - south
     - held at 0
     - must be 0
   * - ``scan_in``
     - in
     - 10
     - south
     - input delay 470 ps
     - ignored
   * - ``scan_out``
     - out
     - 10
     - south
     - output delay 470 ps
     - low in the RTL

The delays are maximum input and output delays against ``core_clk``, whose
period of 941 ps holds at the SS corner (0.63 V, 100 C), with a clock
uncertainty of 28 ps for setup and 8 ps for hold. The minimum delay of every
port is 0 ps. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every port carries a load of 5 fF. In the shift mode
``core_clk`` runs at 10 ns and every port has 4 ns of input or output delay.

The reset state holds from the edge at which the handshake outputs go low
until they rise again (see *Reset* below). ``res_data`` comes from a datapath
register without reset and is not defined while ``res_valid`` is low.
``scan_in`` is not read and ``scan_out`` is tied low in the RTL. Once the scan
chains are stitched, each ``scan_out`` bit is driven by the last register of
its chain.

Handshake
---------

A beat is transferred at a rising edge of ``core_clk`` at which its valid and
its ready are both high. A source may raise or drop valid in any cycle, and a
beat that is not transferred is not seen.

``luma_ready``, ``prev_ready`` and ``res_valid`` come from flip-flops.
``luma_valid``, ``luma_data``, ``prev_valid`` and ``prev_data`` are captured in
registers next to their pins, so the block learns of a transfer one cycle
after it. The ready outputs are therefore computed one cycle ahead on the
assumption that a beat offered now is taken. After a cycle in which the source
offered nothing, a ready output can stay low one cycle longer than needed. It
is never high when the beat could not be stored.

``res_ready`` is not registered. It enables the output register that drives
``res_valid`` and ``res_data``, so the next result replaces the current one at
the edge at which the current one is taken. While ``res_valid`` is high and
``res_ready`` is low, ``res_valid`` and ``res_data`` hold. ``res_valid`` falls
without a transfer only when the block enters reset.

Luma stream
-----------

A frame is sent as ``S`` strips of 80 pixels, left to right. Each strip is
sent in raster order within its 80 columns, as ``2R`` pixel rows of 20 beats,
so a frame is ``S x 2R x 20`` pixel beats. ``S`` and ``R`` come from the
frame's geometry (see *Configuration fields*).

=====  ====================================
Bits   Pixel (u8) of beat ``b`` in its row
=====  ====================================
7:0    ``4b``
15:8   ``4b + 1``
23:16  ``4b + 2``
31:24  ``4b + 3``
=====  ====================================

Every frame is preceded by one configuration packet of 21 beats, and the
frame's pixel beats follow its last beat directly. After the last pixel beat
of a frame the next beat must be the next frame's packet header. The stream
carries no other framing: the block finds every boundary by counting.

Grid point ``(xl, y)`` of strip ``j`` is the 2x2 pixel block at local grid
column ``xl`` (0 to 39) and grid row ``y`` (0 to ``R - 1``). Its frame column
is ``x = 40 j + xl``, so the frame is ``W = 40 S`` grid columns wide.

Prev stream
-----------

The prev stream carries the previous frame's results as a band, two entries
per beat.

======  ==========================================
Bits    Contents
======  ==========================================
63:32   entry of band column ``2i + 1``
31:0    entry of band column ``2i``
======  ==========================================

======  =======  =================================================
Bits    Format   Entry field
======  =======  =================================================
31:16   u16      census of the point in the previous frame
15:4    s12      height ratio ``r``, scale 2^-10
3:0     u4       weight ``w``
======  =======  =================================================

For every frame, the band is sent strip by strip (``j`` = 0 to ``S - 1``),
and for each strip as ``R`` rows in row order, 24 beats a row. Beat ``i``
(0 to 23) of row ``r`` carries band columns ``2i`` and ``2i + 1``, which are
frame columns ``40 j - 4 + c(j, r) + 2i`` and ``40 j - 3 + c(j, r) + 2i``. The
row thus covers frame columns ``40 j - 4 + c(j, r)`` to ``40 j + 43 + c(j, r)``,
where ``c(j, r)`` is the band column offset of the frame's packet:

.. code-block:: text

   a(j)    = oa + j * oja                            (scale 2^-6)
   b(j)    = ob + j * ojb                            (scale 2^-14)
   c(j, r) = sat(rnd(2^8 a(j) + r b(j), 14), 8)      (s8, grid columns)

``rnd`` rounds to nearest with ties up and ``sat`` clamps to -128 to 127. With
the four coefficients at 0, the band of strip ``j`` covers frame columns
``40 j - 4`` to ``40 j + 43``. Entries outside the frame must be sent, but
their value is never read. Bits 31:0 of each result word have the
entry format, so the results of one frame form the band of the next.

The stream has no header. The block numbers the band rows it receives with a
running row count ``n`` that starts at 0 after reset and runs on across strips
and frames. The first row of strip ``j`` of a frame has count ``base(j)``, the
count that follows the previous strip's last row.

Result stream
-------------

Each grid point gives one result, in the order of the input: strip by strip,
row by row and column by column, ``S x R x 40`` results a frame.

=====  =======  ================================================
Bits   Format   Field
=====  =======  ================================================
63:48  s16      ``h``, height above the road in millimetres
47:40  u8       ``conf``, confidence (0 to 248)
39:32  u8       flags, in the table below
31:16  u16      census of the point
15:4   s12      ``r1``, filtered height ratio, scale 2^-10
3:0    u4       ``w1``, filtered weight
=====  =======  ================================================

====  ============  ============  =================================================
Flag  ``res_data``  Name          Set when
====  ============  ============  =================================================
0     32            match         candidate 0 is valid
1     33            edge          the 5x5 window reaches past the strip or the
                                  frame (``xl < 2``, ``xl > 37``, ``y < 2`` or
                                  ``y > R - 3``)
2     34            saturated     the warp is invalid, or ``xw``, ``yw`` or
                                  ``slope`` saturated, or the point has a match
                                  and ``m`` or ``r1`` saturated, or ``h``
                                  saturated
3     35            packet error  the packet in front of this frame was bad
7:4   39:36         zero          never
====  ============  ============  =================================================

A point with no match (candidate 0 invalid, which includes an invalid warp)
carries a defined start state: ``conf``, ``r1``, ``w1`` and ``h`` are 0. Its census is
still computed and sent. Candidates, costs, confidence and the filter are
defined in the *burrow-rhe specification*, sections *Warp* to *No match*.
A candidate is valid when its row lies in the frame and the point's band
window, and its column lies in the frame and in the band row's columns.

Configuration packets
---------------------

A packet is a header beat and 20 payload beats, always 21 beats.

=====  ==================================================
Bits   Header field
=====  ==================================================
31:16  sync pattern, ``16'hA5C3``
15:8   type, ``8'h01``
7:0    length, ``8'd20``
=====  ==================================================

A packet is good when its header holds exactly these three values and its
geometry is in range (see *Packet errors*). The payload beats of a good packet
are written into the shadow set as they arrive, and at the end of the packet
the shadow set becomes the frame's own set, which every result of that frame
uses. The block then counts the frame's ``S x 2R x 20`` pixel beats. A packet
that arrives while the previous frame's points are still in the pipeline
changes only the shadow set (see *Where requests meet*).

Configuration fields
--------------------

Bits of a payload beat that are not listed are ignored. The reset values hold
after every reset until a good packet changes them.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 8 14 12 28

   * - Field
     - Payload beat
     - Bits
     - Format
     - Scale
     - Reset value
     - Meaning
   * - ``S``
     - 0
     - 4:0
     - u5
     - 1
     - 1
     - strips per frame, 1 to 16
   * - ``R``
     - 0
     - 16:8
     - u9
     - 1
     - 8
     - grid rows per strip, 8 to 511
   * - ``s``
     - 0
     - 28:24
     - s5
     - 1 grid row
     - 0
     - band offset, -15 to 15
   * - ``h00``
     - 1
     - 15:0
     - s16
     - 2^-14
     - 16384
     - homography
   * - ``h01``
     - 1
     - 31:16
     - s16
     - 2^-14
     - 0
     - homography
   * - ``h10``
     - 2
     - 15:0
     - s16
     - 2^-14
     - 0
     - homography
   * - ``h11``
     - 2
     - 31:16
     - s16
     - 2^-14
     - 16384
     - homography
   * - ``h02``
     - 3
     - 23:0
     - s24
     - 2^-14
     - 0
     - homography
   * - ``h12``
     - 4
     - 23:0
     - s24
     - 2^-14
     - 0
     - homography
   * - ``h20``
     - 5
     - 15:0
     - s16
     - 2^-24
     - 0
     - homography
   * - ``h21``
     - 5
     - 31:16
     - s16
     - 2^-24
     - 0
     - homography
   * - ``h22``
     - 6
     - 15:0
     - s16
     - 2^-14
     - 16384
     - homography
   * - ``ex``
     - 7
     - 15:0
     - s16
     - 2^-4
     - 0
     - epipole column
   * - ``ey``
     - 7
     - 31:16
     - s16
     - 2^-4
     - 0
     - epipole row
   * - ``kscale``
     - 8
     - 15:0
     - u16
     - 2^-12
     - 4096
     - depth scale
   * - ``hscale``
     - 8
     - 31:16
     - u16
     - 1
     - 4096
     - height scale
   * - ``gain[2i]``
     - ``9 + i`` (``i`` 0 to 7)
     - 8:0
     - u9
     - 2^-8
     - 128
     - filter gain for weight ``2i``, above 256 counts as 256
   * - ``gain[2i+1]``
     - ``9 + i`` (``i`` 0 to 7)
     - 24:16
     - u9
     - 2^-8
     - 128
     - filter gain for weight ``2i + 1``, above 256 counts as 256
   * - ``conf_min``
     - 17
     - 7:0
     - u8
     - 1
     - 64
     - confidence at which the weight grows
   * - ``oa``
     - 18
     - 15:0
     - s16
     - 2^-6
     - 0
     - band column offset of strip 0 at row 0
   * - ``oja``
     - 18
     - 31:16
     - s16
     - 2^-6
     - 0
     - its change per strip
   * - ``ob``
     - 19
     - 15:0
     - s16
     - 2^-14
     - 0
     - band column offset per row, strip 0
   * - ``ojb``
     - 19
     - 31:16
     - s16
     - 2^-14
     - 0
     - its change per strip

Packet errors
-------------

A packet is bad when any of these holds:

* its header has bits 31:16 other than ``16'hA5C3``;
* its type is not ``8'h01``;
* its length is not 20;
* its geometry is out of range: ``S`` outside 1 to 16, ``R`` below 8, or
  ``s`` equal to -16.

A bad packet's 21 beats are taken and discarded, whatever its length field
says. Nothing of it is written, so the shadow set keeps the last good
packet's values. The frame behind it is processed by count with that set,
like any other frame, and every result of it has the packet error flag (flag
bit 3, ``res_data`` bit 35) set. The next packet is judged on its own, so the
flag covers exactly the frames whose own packet was bad.

If a packet is bad and no good packet has been taken since reset, the block
stops. It takes and discards every later luma beat and issues no point until
``core_rst_n`` is asserted. It still accepts band rows as far as the
retirement rule allows, so ``prev_ready`` stays low once ``5 B`` rows are in.

Because the stream is framed by count, a bad packet that was meant to change
``S`` or ``R`` leaves the block counting that frame with the old geometry, and
the block is out of step with both streams from then on. The results carry the
packet error flag, and you must reset the block and restart both sources.

Band window
-----------

The banks hold ``5 B`` band rows, where ``B = 2 H + 2`` is the number of
banks. The band window of a point in row ``y`` holds frame rows ``y + s - V``
to ``y + s + V``, of which only rows 0 to ``R - 1`` exist.

=====  =====  ==============  ======================  ==============
``H``  ``B``  Rows (``5 B``)  ``V = (5 B - 2) / 2``   Window rows
=====  =====  ==============  ======================  ==============
2      6      30              14                      29
3      8      40              19                      39
4      10     50              24                      49
=====  =====  ==============  ======================  ==============

Two rules decide when the band moves.

* **Residency.** A point is issued only when the row with count
  ``base(j) + min(R - 1, y + s + V)`` has been received completely.
* **Retirement.** Row ``n`` is accepted only when ``n <= floor + 5 B - 1``,
  where ``floor`` is ``base(j) + max(0, y + s - V)`` for the next point to be
  issued. When that point belongs to a frame whose packet has not been taken
  yet, ``floor`` is the count of that frame's first band row (0 after reset).
  That count stays the floor for 8 edges after the packet's last beat is
  taken, so a row that only the new frame's floor admits is taken 9 edges
  after that beat at the earliest.

Flow control
------------

* ``luma_ready`` is low when the next pixel beat would start a grid row whose
  row buffer still holds a grid row that an unissued point reads, after the
  last pixel beat of a frame until that frame's first result has been taken on
  the result port, and during reset. Between frames it can also hold any beat
  of the next frame's packet while that frame's first pixel beat would be
  held.
* ``prev_ready`` is low when the next band beat would start a row that the
  retirement rule does not yet accept, and during reset.
* ``res_valid`` is high while the output buffer holds a result.

A beat that one of these rules holds until a point issues is taken at the edge
after that issue, or one edge later when the source offered nothing in the
cycle before.

With both inputs always valid and ``res_ready`` high, the luma stream is never
stopped inside a frame and results leave at one per cycle, so the 40 beats of
a grid row bring 40 results. The first frame after reset is the exception,
because its first points wait for the band to fill.

Schedule and latency
--------------------

Points are issued in order, one per cycle at most, and nothing in the core
pipeline stalls. The edges below are counted on ``core_clk``. For point ``i``
of strip ``j``, row ``y`` and local column ``xl``:

* ``C(i)`` is the edge at which the luma beat completing its census window is
  taken. This is beat ``min(xl + 2, 39) div 2`` of pixel row
  ``2 min(y + 2, R - 1) + 1`` of strip ``j``.
* ``B(i)`` is the edge at which the last beat of band row
  ``base(j) + min(R - 1, y + s + V)`` is taken.
* ``T(i)`` is the edge at which the point's result is taken.

While ``res_ready`` is held high, every result follows this schedule exactly::

   T(i) = max(C(i) + 16, B(i) + 18, T(i - 1) + 1)

A point is issued two edges after its window completes at the earliest, and
its result leaves 14 edges after issue. The second term is the band
residency, and the third is the result port's one point per cycle. When
``res_ready`` is low, results come out later than the schedule but in order.

The requirements ask for a latency of at most 17 cycles, constant, from the
completing beat to the result. The design does not meet that target, and no
design can at one point per cycle. A beat of an odd pixel row completes two
windows (four on its last beat) and a beat of an even row none, while the
result port carries one point per cycle, so two points never share a latency.
With both streams at full rate and the band ahead, the schedule gives these
latencies ``T(i) - C(i)``:

==================================================  ===========
Case                                                Cycles
==================================================  ===========
any point                                           16 at least
along a grid row (``xl`` 0 to 39)                   16 to 37
last point of a strip (the 120-point burst)         117
==================================================  ===========

The three last grid rows of a strip complete on its last pixel row, so their
120 points complete within 20 beats and leave over 120 cycles. These figures
are computed from the schedule for a band that is always ahead. The first
frame after reset waits for the band to fill while windows complete, and
results then leave at one per cycle, as fast as the luma stream brings
points, so that backlog drains only in the gaps between frames. The workload
runs of the testbench (``make latency-figures``, commit ``4116648``) measure,
on four frames of ``S = 2`` and ``R = 16`` with ``s = -1``, both sources
offering a beat in every cycle and ``res_ready`` held high:

===================================  ==========  ============  =============  ===============
Frames                               Row start   Along a row   Strip bottom   All points
===================================  ==========  ============  =============  ===============
first frame after reset              113 to 279  114 to 300    113 to 214     113 to 300
later frames, no gap                 50 to 92    51 to 113     50 to 193      50 to 193
later frames, 300-cycle gap          16          17 to 37      16 to 117      16 to 117
bound that the input order forces    16          17 to 37      16 to 117      16 to 117
===================================  ==========  ============  =============  ===============

With a gap of at least 76 cycles of luma idle before each packet after the
first frame, every later result leaves at the bound. The target stands in
the sign-off pending list as a miss.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A band write and a read in one bank
     - The ``2H + 1`` candidate rows of one issue cycle are consecutive, so
       they fall in different banks. A band write goes to the free slot, so
       it never meets a read of the same word. Should a read and a write
       meet on one word, the read returns the word as it was before the
       write.
   * - A packet while the previous frame's tail is in flight
     - The packet changes only the shadow set, and the previous frame
       finishes with its own set. The first header after a frame's last
       pixel beat is held (``luma_ready`` low) until that frame's first
       result has been taken on the result port.
   * - A bad packet
     - The frame behind it is processed with the last good set and flagged,
       so both streams stay in step unless the packet was meant to change the
       geometry (see *Packet errors*).
   * - ``res_ready`` low
     - Results wait in the output buffer and nothing is lost. Issue stops
       when the buffer has no free entry. Luma and prev then stop by their
       own rules, when the row buffers and the band storage fill.
   * - ``luma_valid`` low while prev runs
     - Points wait for their census windows. The prev stream keeps filling
       until the retirement rule stops it.
   * - ``prev_valid`` low while luma runs
     - Points wait for band residency. The luma stream keeps filling until
       the row-buffer rule stops it.
   * - Both streams against each other
     - Neither ready output waits on the other stream directly, so the two
       streams cannot deadlock.
   * - Reset against a stream
     - Beats taken at edges ``a`` to ``a + 2`` are discarded. A source must
       not offer its new first beat before ``core_rst_n`` is high again (see
       *Reset*).

Reset
-----

``core_rst_n`` is asynchronous at the pin and passes a two-flop synchroniser.
The handshake outputs (``luma_ready``, ``prev_ready``, ``res_valid``) are reset
straight from the synchroniser and are held low while any unit's copy of the
reset is asserted, so no port takes or offers a transfer while the logic
behind it is in reset.
Edges are counted from the first edge ``a`` at which the synchroniser samples
the pin low, and from the first edge ``c`` at which it samples the pin high.

=========  ==========================================================
Edge       Event
=========  ==========================================================
a + 1      synchroniser output asserted
a + 2      handshake outputs low, and no transfer is taken from a + 3 on
a + 3      every unit is in reset (its copy is asserted)
c + 1      synchroniser output released
c + 2      unit copies released, and units run from edge c + 3
c + 3      ``luma_ready`` and ``prev_ready`` high
c + 4      the first transfer can be taken
=========  ==========================================================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Stream
     - Entering reset
     - Leaving reset
   * - luma
     - Beats taken at edges a to a + 2 are discarded, and no beat is taken
       from edge a + 3 on. The points in flight and the census buffers are
       discarded.
     - A beat offered at edge c + 4 is taken. The first beat taken must be a
       packet header, and the first packet must be good.
   * - prev
     - Beats taken at edges a to a + 2 are discarded, and no beat is taken
       from edge a + 3 on. The band is discarded.
     - A beat offered at edge c + 4 is taken. The first beat taken must be
       the first word of the first strip's band, which gets row count 0.
   * - result
     - A result can still be taken at edge a + 2. From edge a + 3 on none is
       offered, and the results still in the block are discarded.
     - ``res_valid`` rises with the first result of the first frame.

A reset also returns the shadow set to its reset values.

``core_rst_n`` must stay low for at least five rising edges. A source must not
offer the first beat of its new sequence (a packet header, or band word 0)
before ``core_rst_n`` is high again, because a beat taken at edge ``a + 2`` or
earlier is lost in the reset and the stream is then out of step for good. The
simplest source holds valid low while ``core_rst_n`` is low and offers its
first beat from the first edge after the release. With the minimum pulse,
``c`` is at least ``a + 4`` even when the synchroniser misses the first edge
of the pulse, so the ports are closed before the new sequence can be offered.
