diff --git a/model/README.rst b/model/README.rst
index baebfee..d87d8d9 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,6 +19,14 @@ stream cut in mid-frame gives the results that the block can produce from it.
 The luma stream is a FRAME packet of 21 beats before every frame's pixel beats,
 and ``frame`` gives the index of the point's frame in the stream.
 
+Flag bits 4 and 5 of each word (result bits 36 and 37) are the frame and line
+markers. They depend only on the point's position in the frame that it is
+counted in. The start of frame is set on strip 0, row 0, column 0, and the end
+of line on local column 39 of every grid row of every strip. A frame after a
+bad packet is counted with the last good geometry, so its markers fall where
+that geometry puts them. Since a stream starts at reset, its first result
+always carries the start of frame. Flag bits 7:6 stay zero.
+
 From the command line you can run the model on two hex files and get the
 expected file of ``tests/cases``::
 
@@ -61,6 +69,7 @@ Function                   Step
 ``triangulate``            ``m``
 ``filter_update``          ``geff``, ``r1``, ``w1``
 ``height``                 ``h``
+``frame_markers``          start-of-frame and end-of-line flags of a point
 ``pack_result``            the result word
 ``process_point``          every step of one point
 =========================  =====================================================
diff --git a/model/rhe_model.py b/model/rhe_model.py
index 45302c9..85d633f 100644
--- a/model/rhe_model.py
+++ b/model/rhe_model.py
@@ -22,6 +22,8 @@ FLAG_MATCH = 1
 FLAG_EDGE = 2
 FLAG_SATURATED = 4
 FLAG_PACKET_ERROR = 8
+FLAG_START_OF_FRAME = 16
+FLAG_END_OF_LINE = 32
 
 # Census ring, bit 0 first
 RING = (
@@ -579,6 +581,13 @@ def height(r1, rds, hscale):
 
 # Result word
 
+def frame_markers(strip, xl, y):
+    """Start-of-frame and end-of-line flags of point (xl, y) of strip strip."""
+    start = FLAG_START_OF_FRAME if (strip, y, xl) == (0, 0, 0) else 0
+    end = FLAG_END_OF_LINE if xl == STRIP_COLUMNS - 1 else 0
+    return start | end
+
+
 def pack_result(h, conf, flags, census, r1, w1):
     return ((unsigned(h, 16) << 48) | (conf << 40) | (flags << 32)
             | (census << 16) | (unsigned(r1, 12) << 4) | w1)
@@ -650,7 +659,7 @@ def process_point(co, sizes, strip, xl, y, grid, read_entry, packet_error=False)
 
     flags = ((FLAG_MATCH if found.match else 0) | (FLAG_EDGE if edge else 0)
              | (FLAG_SATURATED if saturated else 0)
-             | (FLAG_PACKET_ERROR if packet_error else 0))
+             | (FLAG_PACKET_ERROR if packet_error else 0) | frame_markers(strip, xl, y))
     word = pack_result(h, conf, flags, census, r1, w1)
     return PointResult(word, strip=strip, x=x, y=y, census=census, edge=edge, warp=warp,
                        search=found, m=m, filter=update, h=h, saturated=saturated,
