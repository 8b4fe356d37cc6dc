burrow-rhe specification
========================

burrow-rhe estimates the height of the road surface, and of whatever stands on
it, from one forward camera. For every point of a half-resolution grid it warps
the previous frame onto the current one with a road-plane homography, searches
the residual parallax along the epipolar line, converts the parallax to a height
and filters the result over frames. The block is one flat macro (``burrow_rhe``)
with eight two-port SRAM banks, clocked by ``core_clk`` at 1.0625 GHz (941 ps)
at the SS corner (0.63 V, 100 C).

This document is the reference for the RTL, the bit-exact reference model and
the testbench. The ports, packets and result word are tabulated again in the
interface description, which must agree with it.

Notation
--------

All arithmetic is two's complement. ``sN`` is a signed N-bit value and ``uN``
an unsigned one. Every intermediate value is exact unless a rule below narrows
it.

``rnd(x, k)``
   Round to nearest with ties up: ``floor((x + 2^(k-1)) / 2^k)`` for ``k > 0``.
   In hardware this is an arithmetic right shift of ``x + 2^(k-1)``.

``sat(x, N)``
   Clamp ``x`` to the range of ``sN``. The result is *saturated* when the clamp
   changed the value.

``floor(a / b)``
   Rounds toward minus infinity. Both reciprocals below divide a power of two by
   a positive number, so floor and truncation agree.

Grid and frame
--------------

An image is sent as *strips* of 80 pixels width, left to right. Each strip is
sent in raster order within its 80 columns, four 8-bit pixels per beat (pixel
``4b`` in bits 7:0 up to ``4b+3`` in bits 31:24), so a pixel row of a strip is
20 beats.

The grid is the image at half resolution. Grid value ``g(xl, y)`` of a strip is
the average of a 2x2 pixel block, ``(p00 + p01 + p10 + p11 + 2) >> 2``, which is
``rnd(sum, 2)``. A strip therefore has 40 grid columns (local column ``xl`` 0 to
39) and ``R`` grid rows. The frame column of a point is ``x = 40 j + xl`` for
strip ``j`` (0 to ``S - 1``), so the frame is ``W = 40 S`` grid columns wide.

The frame geometry comes from the frame's configuration packet:

===========  =====================================  ================
Value        Range                                  Reset value
===========  =====================================  ================
``S``        strips per frame, 1 to 16              1
``R``        grid rows per strip, 8 to 511          8
``s``        band offset in grid rows, -15 to 15    0
===========  =====================================  ================

A frame is ``S x 2R x 20`` pixel beats.

Configuration packets
---------------------

The luma stream carries one configuration packet in front of every frame, so
that from reset on it runs packet, frame, packet, frame. A packet is always 21
beats: a header and 20 payload beats. The frame's pixel beats follow the last
payload beat directly.

========  ===============================================
Bits      Header field
========  ===============================================
31:16     sync pattern, ``16'hA5C3``
15:8      type, ``8'h01``
7:0       length, ``8'd20``
========  ===============================================

=======  ======================================================
Beat     Payload bits (unlisted bits are ignored)
=======  ======================================================
0        4:0 ``S`` (u5), 16:8 ``R`` (u9), 28:24 ``s`` (s5)
1        15:0 ``h00``, 31:16 ``h01``
2        15:0 ``h10``, 31:16 ``h11``
3        23:0 ``h02``
4        23:0 ``h12``
5        15:0 ``h20``, 31:16 ``h21``
6        15:0 ``h22``
7        15:0 ``ex``, 31:16 ``ey``
8        15:0 ``kscale``, 31:16 ``hscale``
9 to 16  8:0 ``gain[2i]``, 24:16 ``gain[2i+1]`` for beat ``9 + i``
17       7:0 ``conf_min``
18       15:0 ``oa``, 31:16 ``oja``
19       15:0 ``ob``, 31:16 ``ojb``
=======  ======================================================

A packet is *good* when its header holds the sync pattern, type ``8'h01`` and
length 20, and its geometry is in range (``S`` from 1 to 16, ``R`` at least 8,
``s`` not -16). The payload of a good packet is written into the *shadow set*
as it arrives, and at the end of the packet the shadow set becomes the frame's
own set, which every result of that frame uses. A packet that arrives while
the previous frame's points are still in the pipeline changes only the shadow
set, so that frame finishes with its own coefficients.

Any other packet is *bad*. Its 21 beats are taken and discarded whatever they
hold, because the length field is not trusted. No payload beat is written, so
the shadow set keeps the last good packet's values: a bad header is known at
the header beat and a bad geometry at payload beat 0, before any other field
arrives. The frame that follows is processed by count with that set, exactly
like a frame after a good packet, so its pixel beats are taken, its points are
issued and its band is consumed. Every result of that frame has the *packet
error* flag set (flag bit 3). The next packet is judged on its own.

The first packet after reset must be good. If a packet is bad and no good
packet has been taken since reset, there is no geometry to count the frame
by, so the block *stops*: it takes and discards every later luma beat and
issues no point until ``core_rst_n`` is asserted. It still accepts band rows
as far as the retirement rule allows.

After the first good packet the stream is framed by count alone, and no beat
is ever searched for the sync pattern. A bad packet that was meant to change
``S`` or ``R`` therefore leaves the block counting that frame with the old
geometry, and it loses step with both streams. Its results carry the packet
error flag, and the only recovery is a reset.

Reset values of the shadow set are: identity homography (``h00 = h11 = h22 =
16384``, others 0), ``ex = ey = 0``, ``kscale = 4096``, ``hscale = 4096``,
``gain[i] = 128`` for every ``i``, ``conf_min = 64``, ``oa = oja = ob = ojb =
0``, and the geometry above.

Warp
----

The warp maps current grid point ``(x, y)`` to the previous frame. The
homography coefficients have these formats (value = integer x scale):

=====================  ======  ========
Coefficient            Format  Scale
=====================  ======  ========
h00, h01, h10, h11     s16     2^-14
h02, h12               s24     2^-14
h20, h21               s16     2^-24
h22                    s16     2^-14
ex, ey (epipole)       s16     2^-4
=====================  ======  ========

Numerators and denominator::

   u     = h00 x + h01 y + h02                    (s28, scale 2^-14)
   v     = h10 x + h11 y + h12                    (s28, scale 2^-14)
   wraw  = h20 x + h21 y + h22 * 2^10             (s28, scale 2^-24)
   wq    = rnd(wraw, 10)                          (scale 2^-14)

The warp is *valid* when ``4096 <= wq <= 65535``, that is when the denominator
lies in [0.25, 4). Outside that range the point has no match and its flag
``saturated`` is set; the values below are then not used.

Reciprocal of the denominator, exact floor::

   rw    = floor(2^28 / wq)                       (u17, 4096 to 65536)

Warped position, in sixteenths of a grid step, and the integer row::

   xw    = sat(rnd(u * rw, 24), 16)               (s16, scale 2^-4)
   yw    = sat(rnd(v * rw, 24), 16)               (s16, scale 2^-4)
   yi    = rnd(yw, 4)                             (integer row)

Row distance to the epipole and its reciprocal, exact floor::

   d     = yw - ey                                (s17, scale 2^-4)
   dmag  = min(max(|d|, 1), 65535)
   rd    = floor(2^20 / dmag)                     (u21, 16 to 2^20)
   rds   = -rd if d < 0, else rd

``rds`` is the reciprocal row distance used by the slope, the triangulation and
the height.

Epipolar slope, in columns per row::

   slope = sat(rnd((xw - ex) * rds, 12), 12)      (s12, scale 2^-8)

Band column offset
------------------

The band of strip ``j`` is 48 grid columns wide, the strip's 40 and four on
each side, but the warp can move a point much further than four columns. In
an outer strip, forward motion moves the road towards the epipole by up to a
tenth of its distance from it, which is 30 columns at 300 columns from the
epipole. The band row ``r`` of strip ``j`` is therefore shifted by ``c(j, r)``
whole columns, which firmware sets with four coefficients:

=============  ======  ===============================
Coefficient    Format  Scale
=============  ======  ===============================
oa, oja        s16     2^-6 columns
ob, ojb        s16     2^-14 columns per row
=============  ======  ===============================

For strip ``j`` and frame row ``r`` (0 to ``R - 1``)::

   a(j)    = oa + j * oja                            (scale 2^-6)
   b(j)    = ob + j * ojb                            (scale 2^-14)
   c(j, r) = sat(rnd(2^8 a(j) + r b(j), 14), 8)      (s8, grid columns)

Band row ``r`` of strip ``j`` then holds frame columns ``40 j - 4 + c(j, r)``
to ``40 j + 43 + c(j, r)``. The DMA computes ``c`` with the same formula.

The form follows the road plane. For forward motion over a flat road, a point
of the previous frame lies at ``x' - ex = g (x - ex)``, where ``1 - g`` is
proportional to its row distance ``y' - ey``. The shift at the centre of strip
``j`` is then a product of a term linear in ``j`` and a term linear in the
previous row ``r``, which ``a(j)`` and ``b(j)`` express. A turn adds a shift
common to every strip, which goes into ``oa``. With all four coefficients 0
the band is centred on the strip, as it must be for a still camera.

Candidates
----------

With search half-range ``H`` (``SEARCH_HALF_RANGE``, planned 3) there are
``2H + 1`` candidates, ``k = -H`` to ``H``. Candidate ``k`` lies at::

   row(k) = yi + k
   col(k) = rnd(16 xw + k * slope, 8)

Candidate ``k`` is valid when all of these hold:

* the warp is valid;
* ``0 <= row(k) <= R - 1``;
* ``row(k)`` lies in the band window of the point (see *Band*);
* ``0 <= col(k) <= W - 1``;
* ``40 j - 4 + c(j, row(k)) <= col(k) <= 40 j + 43 + c(j, row(k))``, the
  band's columns for strip ``j`` and that row.

Its *band column* is ``col(k) - (40 j - 4 + c(j, row(k)))``, from 0 to 47.

Census
------

The census of a point compares the 16 grid values on the ring of its 5x5 window
with the centre value ``g(xl, y)``. Bit ``i`` is 1 when ring value ``i`` is
greater than the centre. The ring is walked clockwise from the top left corner,
as offsets ``(dx, dy)``:

===  ========  ===  ========  ===  ========  ===  ========
Bit  Offset    Bit  Offset    Bit  Offset    Bit  Offset
===  ========  ===  ========  ===  ========  ===  ========
0    (-2,-2)   4    (2,-2)    8    (2,2)     12   (-2,2)
1    (-1,-2)   5    (2,-1)    9    (1,2)     13   (-2,1)
2    (0,-2)    6    (2,0)     10   (0,2)     14   (-2,0)
3    (1,-2)    7    (2,1)     11   (-1,2)    15   (-2,-1)
===  ========  ===  ========  ===  ========  ===  ========

A window that reaches past the strip or the frame uses the nearest grid value
inside the strip: the column is clamped to 0 to 39 and the row to 0 to
``R - 1``. Such a point has flag ``edge`` set (``xl < 2``, ``xl > 37``, ``y < 2``
or ``y > R - 3``).

Search
------

The band holds, for every grid point of the previous frame, a 32-bit entry:
census (bits 31:16), ratio ``r`` (s12, bits 15:4) and weight ``w`` (u4, bits
3:0). Candidate ``k`` reads the entry at ``(row(k), col(k))``.

Cost of candidate ``k``, the Hamming distance of the two census codes::

   cost(k) = popcount(census ^ census_prev(k))    if candidate k is valid
   cost(k) = 17                                   otherwise

The point has a match exactly when candidate 0 is valid. Candidate 0 is the
road plane's own position, and a search whose centre lies outside the band
would compare only one side of it, so one of the far candidates would win and
give flat road a false height. With no match, see *No match* below.

The best candidate ``kb`` has the least cost. Ties go to the centre: among equal
costs the smallest ``|k|`` wins, and between ``-k`` and ``k`` the negative one
wins.

Neighbour costs ``cm = cost(kb - 1)`` and ``cp = cost(kb + 1)`` are 17 where
``kb - 1 < -H`` or ``kb + 1 > H``. With ``c0 = cost(kb)``, ``a = min(cm - c0, 7)``
and ``b = min(cp - c0, 7)``, the sub-row offset ``t`` in sixteenths comes from
this table (row ``a``, column ``b``), which is
``floor((16 (a - b) + (a + b)) / (2 (a + b)))``, or 0 for ``a = b = 0``:

====  ===  ===  ===  ===  ===  ===  ===  ===
a\\b  0    1    2    3    4    5    6    7
====  ===  ===  ===  ===  ===  ===  ===  ===
0     0    -8   -8   -8   -8   -8   -8   -8
1     8    0    -3   -4   -5   -5   -6   -6
2     8    3    0    -2   -3   -3   -4   -4
3     8    4    2    0    -1   -2   -3   -3
4     8    5    3    1    0    -1   -2   -2
5     8    5    3    2    1    0    -1   -1
6     8    6    4    3    2    1    0    -1
7     8    6    4    3    2    1    1    0
====  ===  ===  ===  ===  ===  ===  ===  ===

Parallax, in sixteenths of a row::

   p = 16 kb + t                                  (s8)

Confidence, with ``c2`` the least cost over all ``k != kb``::

   conf = 8 (16 - c0) + 8 min(c2 - c0, 15)        (0 to 248)

Triangulation and filter
------------------------

Measured height ratio, scale 2^-10::

   m = sat(rnd(p * rds * kscale, 22), 12)         (s12)

``kscale`` is u16 with scale 2^-12 (the depth scale of the SCALE packet).

The filter reads the previous state ``r0``, ``w0`` of the best candidate's entry.
``gain[i]`` is u9 with scale 2^-8, and values above 256 count as 256::

   geff = (gain[w0] * conf + 128) >> 8            (u9)
   r1   = sat(r0 + rnd((m - r0) * geff, 8), 12)   (s12)
   w1   = min(w0 + 1, 15)   if conf >= conf_min
   w1   = max(w0 - 1, 0)    otherwise

Height above the road in millimetres, from the filtered ratio::

   h = sat(rnd(r1 * rds * hscale, 21), 16)        (s16)

``hscale`` is u16, an integer (the height scale of the SCALE packet).

No match
--------

A point whose candidate 0 is invalid has no match, whether or not other
candidates are valid. This includes every point whose warp is invalid. Its own previous state may not be in the band, so it gets a defined
start state: ``conf = 0``, ``r1 = 0`` (the road plane), ``w1 = 0`` and therefore
``h = 0``. Its census is still computed and sent.

Result word
-----------

Each point gives one 64-bit result, sent in the order of the input (strip by
strip, row by row, column by column). Its low 32 bits have the band format, so
that the next frame's band is the list of these words:

=====  =====================================================================
Bits   Field
=====  =====================================================================
63:48  ``h``, height in millimetres (s16)
47:40  ``conf`` (u8)
39:32  flags: bit 0 match, bit 1 edge, bit 2 saturated, bit 3 packet error,
       bits 7:4 zero
31:16  census of the point
15:4   ``r1`` (s12)
3:0    ``w1`` (u4)
=====  =====================================================================

Flag ``saturated`` is set when the warp is invalid, or when ``xw``, ``yw`` or
``slope`` saturated; when the point has a match and ``m`` or ``r1`` saturated;
or when ``h`` saturated.

Band
----

The banks hold ``5 B`` rows of the previous frame's band, 48 grid columns wide,
where ``B = 2H + 2`` is the number of banks (8 at ``H = 3``). Each bank is a
128-word by 64-bit two-port memory, and a word holds two neighbouring entries:
bits 31:0 the even band column and 63:32 the odd one. A band row is 24 words.

The DMA sends the previous frame's band for each strip, in row order, 24 beats
a row (``R`` rows per strip), strip after strip and frame after frame. Beat
``i`` of row ``r`` carries band columns ``2i`` and ``2i + 1``, which are frame
columns ``40 j - 4 + c(j, r) + 2i`` and ``40 j - 3 + c(j, r) + 2i``. Entries
outside the frame are sent but never read.

The block numbers the band rows it receives with a *running row count* ``n``
that starts at 0 after reset and runs on across strips and frames. Row ``n``
goes to bank ``n mod B``, slot ``(n div B) mod 5``, word address
``24 slot + i``. The first row of strip ``j`` of a frame has count ``base(j)``,
the count that follows the previous strip's last row, so frame row ``r`` of that
strip has count ``base(j) + r``.

The *band window* of a point in row ``y`` holds frame rows
``y + s - V`` to ``y + s + V`` with ``V = (5 B - 2) / 2`` (19 at ``H = 3``), of
which only rows 0 to ``R - 1`` exist. The window is one row smaller than the
storage, so one slot is always free for the row being written. Two rules govern
the band:

* **Residency.** A point is issued only when every row of its window that exists
  is written, that is when the row with count ``base(j) + min(R - 1, y + s + V)``
  has been received completely.
* **Retirement.** Row ``n`` is accepted only when
  ``n <= floor + 5 B - 1``, where ``floor`` is ``base(j) + max(0, y + s - V)``
  for the next point to be issued. When that point belongs to a frame whose
  packet has not been taken yet, ``floor`` is the count of that frame's first
  band row (0 after reset). That count stays the floor for 8 edges after the
  packet's last beat is taken, so a row that only the new frame's floor admits
  is taken 9 edges after that beat at the earliest. Row ``n`` then replaces row
  ``n - 5B``, which no point still to be issued can read.

Within one issue cycle the ``2H + 1`` candidate rows are consecutive, so they
fall in ``2H + 1`` different banks. A band write always goes to the free slot,
so it never meets a read of the same word. If a read and a write meet on one
word of one bank in the same cycle, the read returns the word as it was before
the write. The design never does this; the bank model and the reference model
both implement it.

Throughput and schedule
-----------------------

Nothing in the core pipeline stalls. Points are *issued* one per cycle at most,
in order. The edges below are counted on ``core_clk``. A transfer on a port
happens at the edge at which its valid and ready are both high.

For point ``i`` of strip ``j``, row ``y``, local column ``xl``:

``C(i)``
   The edge at which the luma beat completing its census window is taken: pixel
   row ``2 min(y + 2, R - 1) + 1`` of strip ``j``, beat ``min(xl + 2, 39) div 2``
   of that pixel row.

``B(i)``
   The edge at which the last beat of band row ``base(j) + min(R - 1, y + s + V)``
   is taken. When ``y + s + V < 0`` the window holds no row of the frame, and
   the term is left out.

``T(i)``
   The edge at which the point's result is taken on the result port.

While ``res_ready`` is held high, every result follows this schedule exactly::

   T(i) = max(C(i) + 16, B(i) + 18, T(i - 1) + 1)

The first term is the core pipeline: a point is issued at the earliest two edges
after its window completes and leaves 14 edges after issue. The second is the
band residency, and the third the result port's one point per cycle. The warp
unit runs ahead of issue and never delays it. When ``res_ready`` is low the
results wait in the output buffer, and issue stops only when the buffer has no
free entry; results then come out later than the schedule but in order.

At one point per cycle a grid row of 40 points completes in 20 beats and leaves
in 40 cycles, so points of one row cannot share a latency. The latency
``T(i) - C(i)`` is at least 16 cycles. With both streams at full rate it grows to
about 37 cycles along a grid row and to about 117 cycles at the bottom of a
strip, where the last odd pixel row completes three grid rows (120 points) at
once. The requirements' latency target of at most 17 cycles, constant, cannot be
met by any design at this throughput.

A camera leaves a vertical blanking interval between frames, in which the luma
stream pauses while the band source may run on. Once the gap before a packet
has drained the wait that the first frame's band fill leaves (below), every
result of the later frames leaves at the latency that the input order forces:
16 cycles at the start of a grid row, 17 to 37 along it, and 16 to 117 in the
last three grid rows of a strip. In the workload runs of the testbench at
commit 4116648 (four frames of ``S = 2`` and ``R = 16`` with ``s = -1``, both
sources offering a beat in every cycle and ``res_ready`` held high), a gap of
300 cycles gives exactly these figures in the three frames after the first, 16
to 117 cycles. The gap is longer than the first point's wait of 279 cycles,
and while the band source keeps ahead no later result can wait longer than that
over its bound, so the gap drains whatever is left of the wait. The workload
case needs at least 76 cycles.

The first frame after reset waits for the band to fill. Its first point leaves
279 cycles after its completing beat. Meanwhile the luma stream runs on until
the eight row buffers are full, and is then held, so the first point of each
later grid row of that frame waits 113 cycles. From then on every result leaves
one cycle after the one before, and the frame measures 113 to 300 cycles. Each
cycle in which the luma stream pauses takes one cycle of that wait off the
results that follow, since results keep leaving at one per cycle while every
later window completes one cycle later. The 21 beats of each packet are such a
pause. Without a blanking gap the later frames therefore carry the rest of the
wait: the same runs measure 92 to 193, 71 to 172 and 50 to 151 cycles in the
three frames after the first. The wait left at the end of the first frame (97
cycles) must be covered by the packet and the blanking together, which gives
the 76 cycles above. The extremes run of the same testbench, whose frames have
8 grid rows and no gap, reaches 16 to 117 cycles in its fifth frame. The target
is listed as a miss in the sign-off pending list.

With both inputs always valid and ``res_ready`` high, the luma stream is never
stopped inside a frame and results leave at one per cycle: 40 beats of a grid
row bring 40 points. The workload run measures this as
``points_per_kcycle``, the result beats times 1000 divided by the cycles from
the first result beat to the last of a window of at least ten whole grid rows
that includes a strip boundary.

Flow control
------------

``luma_ready``, ``prev_ready`` and ``res_valid`` come from flip-flops.

* ``luma_ready`` is low when the next pixel beat would start a grid row whose
  row buffer still holds a grid row that an unissued point reads, after the last
  pixel beat of a frame until that frame's first result has been taken on the
  result port, and during reset. Between frames it can also hold any beat of the
  next frame's packet while that frame's first pixel beat would be held.
* ``prev_ready`` is low when the next band beat would start a row that the
  retirement rule does not yet accept, and during reset.
* ``res_valid`` is high while the output buffer holds a result.

A beat that one of these rules holds until a point issues is taken at the edge
after that issue, or one edge later when the source offered nothing in the
cycle before.

``res_ready`` is a standard ready: a result is taken at an edge where
``res_valid`` and ``res_ready`` are both high. Because ``res_valid`` and
``res_data`` come from flip-flops, ``res_ready`` enables the output register
directly through one level of hold logic, and is also registered for the credit
count. It is the only input that reaches logic other than its own input
register.

The ready outputs are computed one cycle ahead on the assumption that a beat
offered now is taken; they may therefore be low for one cycle more than needed
when the source was idle. They never accept a beat that cannot be stored.

Census buffering
----------------

The census is computed when a point issues, from a circular buffer of eight grid
rows (320 bits each) and a buffer of one pixel row's pair sums (40 x 9 bits).
Grid row ``g`` (counted on from reset across strips and frames) goes to row
buffer ``g mod 8``. A point of row ``y`` reads grid rows ``max(0, y - 2)`` to
``min(R - 1, y + 2)`` of its strip.

Eight row buffers are enough for full rate. Along a strip, while row ``y``
issues its 40 points it reads rows ``y - 2`` to ``y + 2``, and row ``y + 3`` is
being written: six buffers. At the bottom of a strip the three last rows
(``R - 3`` to ``R - 1``, 120 points) issue in one burst that reads rows
``R - 5`` to ``R - 1``, while the next strip's rows 0 to 2 arrive in the same
120 beats: eight buffers. The next strip's row 3 starts 120 beats after the
strip's first beat, when row ``R - 3`` has issued and rows ``R - 5`` and
``R - 4`` are free. So no grid row is overwritten before its last window issues.
The ``luma_ready`` rule above enforces the same bound when the result port or
the band stall issue.

Band sizing
-----------

Along a strip, row ``y`` issues in 40 cycles while its window moves by one row,
so one band row of 24 beats must arrive every 40 cycles. The window is
``5 B - 1`` rows, one less than the storage, so row ``y + s + V + 1`` can be
written while row ``y`` issues. At a strip boundary the window of the next
strip's row 0 starts at that strip's row 0; its rows are accepted while the
current strip's last rows issue, because the running count gives them slots
that those rows no longer read. At a frame boundary with a larger band offset
(``s`` grows by ``k``), ``k`` more rows must arrive before the new frame's first
point can issue, which shows in the schedule through ``B(i)``.

Reset
-----

``core_rst_n`` is asynchronous at the pin and passes a two-flop synchroniser.
Each unit keeps a registered copy of the synchronised reset and resets its
control registers synchronously from it. Datapath registers have no reset. The
three handshake flip-flops (``luma_ready``, ``prev_ready``, ``res_valid``) are
reset straight from the synchroniser and are held low while any unit copy is
asserted.

Counting edges from the first edge ``a`` at which the synchroniser samples the
pin low:

=========  ==========================================================
Edge       Event
=========  ==========================================================
a + 1      synchroniser output asserted
a + 2      handshake outputs low; no transfer is taken from a + 3 on
a + 3      every unit is in reset (its copy was asserted at a + 2)
=========  ==========================================================

and from the first edge ``c`` at which the synchroniser samples the pin high:

=========  ==========================================================
Edge       Event
=========  ==========================================================
c + 1      synchroniser output released
c + 2      unit copies released; units run from edge c + 3
c + 3      ``luma_ready`` and ``prev_ready`` high
c + 4      the first transfer can be taken
=========  ==========================================================

A reset discards every point in flight, the band and the census buffers, and
returns the shadow set to its reset values. After reset the block expects a
packet header on the luma stream and the first word of the first strip's band
on the previous-band stream.

``core_rst_n`` must stay low for at least five rising edges of ``core_clk``.
Beats taken at edges ``a`` to ``a + 2`` are discarded by the reset, so a source
must not offer the first beat of its new sequence before ``core_rst_n`` is
high again. The simplest source holds its valid low while ``core_rst_n`` is
low and offers its first beat from the first edge after the release. A source
that restarts when reset is asserted can have that beat taken at ``a + 2`` and
lost, and every later band row or frame is then out of step. The minimum pulse
makes ``c`` at least ``a + 4`` even when the synchroniser misses the first edge
of the pulse, so the ports are closed before a source can offer its new
sequence.

Scan and test
-------------

The block has ten scan chains (``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``)
stitched in layout. In the RTL ``scan_out`` is tied low and ``scan_in`` is
unread. ``scan_en`` drives the test enable of every clock gate, so that shift
reaches every register. ``scan_en`` must be low in functional operation.

Clock gating
------------

``rhe_clock_gate`` wraps the kit's integrated clock gate (latch and AND) with a
test enable. It gates the unit coefficient copies, the census row buffers, the
output buffer entries and the warp queue. Each bank gates its own read and write
clocks with its read and write enables, since a free-running bank clock costs
about 5.7 mW a bank in the bank's Liberty model.

Size and floorplan
------------------

The plan estimated 50,000 placed cells. The first synthesis of the whole
design gave 33,716 cells at ``H = 3``, and a trial at ``H = 4`` (ten banks)
only 35,220, because the larger search adds two Hamming units and two bank
words while the warp, census and filter keep their size. The requirements fix
eight banks, so ``H`` stays 3 and the planned size is corrected to the measured
one. The packet and band column offset changes of the second plan review
added about 2,700 cells, most of them for the seven offset sums, the row
product and the frame column checks in the warp unit. The design now has
36,843 cells after synthesis.

The outline is derived from the netlist of the RTL freeze, and the changes of
the second plan review froze the RTL again, with a larger outline. With the
flop area grown by the scan flops, the cell area ``Ac`` is 5,883 + 758 =
6,641 um2, and the floorplan allows 6% for port buffers, repair and taps. The
eight banks take ``Ab = 8 x 8.36 x 33.6 = 2,247 um2``. At the starting
utilization of 53%::

   core area   = (1.06 Ac + Ab) / 0.53                            = 17,522 um2
   core height = sqrt(17,522 / 2.2), rounded to 2.16 um (8 rows)  = 88.560 um
   core width  = 17,522 / 88.56, rounded to the 0.054 um site     = 197.856 um

The rounded core is 17,522 um2.

The die adds 2.16 um above and below the core and 3.24 um at each side, which
gives 204.336 x 92.880 um, 2.200:1. The core size is frozen in the flow
settings, so a later netlist no longer moves the outline. The first freeze
had a core of 194.130 x 86.400 um, on which the changed RTL placed at 55.1%.

The banks stand in two rows of four at the middle of the long axis, one row
flush with the north core edge and one with the south. Each row holds two
face-to-face pairs: the west bank of a pair is mirrored so that its pins, all
on M4 at the bank's west edge, face the 10 um pin channel of the pair. Each bank sits so that its pin column,
24 nm wide, lies midway between two M5 tracks. The router then reaches every
pin by a short M4 stub into the channel, and no via lands on a pin close to
the bank's own supply stripes behind it. The
channel between the rows, 21.36 um high, holds the search unit. West of the
banks lie the input registers, the configuration, the census and the warp;
east of them the triangulation, the filter and the output buffer. The input
stream pins and the clock are on the west edge, the result pins on the east
edge and the scan pins on the south edge.
