diff --git a/doc/interface.rst b/doc/interface.rst
index d98e9a8..41ff394 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -19,6 +19,11 @@ cycle and no result bit: every stream behaves exactly as in release 1.1. The
 only new rule for the system is that ``core_rst_n`` must be pulsed after scan
 shift and before functional traffic (section *Reset*).
 
+Release 1.6 changes one field. A point whose best candidate lies at an end of
+the search range (``k = -H`` or ``k = +H``) has ``conf`` 0, and its filter
+takes no step (section *Result stream*). The ports, the port cycles and every
+other rule are those of release 1.3.
+
 Ports
 -----
 
@@ -261,8 +266,15 @@ Flag  ``res_data``  Name          Set when
 
 A point with no match (candidate 0 invalid, which includes an invalid warp)
 carries a defined start state: ``conf``, ``r1``, ``w1`` and ``h`` are 0. Its census is
-still computed and sent. Candidates, costs, confidence and the filter are
-defined in the *burrow-rhe specification*, sections *Warp* to *No match*.
+still computed and sent. From release 1.6 on, a point whose best candidate is
+``k = -H`` or ``k = +H`` keeps its match flag but has ``conf`` 0. Its ``r1`` is
+the ratio of that candidate's band entry and its ``h`` the height of that
+ratio, and ``w1`` follows the weight rule at ``conf`` 0: it grows by one (to
+15 at most) when ``conf_min`` is 0 and falls by one (to 0 at least) otherwise.
+A best candidate inside the range keeps its confidence also when its neighbour
+is invalid, as on the frame's first and last grid rows. Candidates, costs,
+confidence and the filter are defined in the *burrow-rhe specification*,
+sections *Warp* to *No match*.
 A candidate is valid when its row lies in the frame and the point's band
 window, and its column lies in the frame and in the band row's columns.
 
diff --git a/doc/spec.rst b/doc/spec.rst
index dcbe005..c44eb3c 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -306,6 +306,26 @@ Confidence, with ``c2`` the least cost over all ``k != kb``::
 
    conf = 8 (16 - c0) + 8 min(c2 - c0, 15)        (0 to 248)
 
+From release 1.6 on, ``conf = 0`` when the best candidate lies at an end of
+the search range, ``kb = -H`` or ``kb = +H``. The true minimum of such a point
+may lie beyond the range, so its parallax is a bound rather than a
+measurement, and the sub-row offset, which takes the missing neighbour as
+cost 17, moves it further from the missing side. Nothing else about the point
+changes. It keeps its match flag, ``kb``, ``t``, ``p`` and ``m``, and the
+filter still reads ``r0`` and ``w0`` from the entry of candidate ``kb``. With
+``conf = 0`` the filter takes no step toward ``m`` (``geff = 0``, so
+``r1 = r0`` and ``h`` is the height of that entry's ratio), and ``w1`` follows
+the weight rule at ``conf = 0``: it grows by one (to 15 at most) when
+``conf_min`` is 0 and falls by one (to 0 at least) otherwise. ``m`` is still computed, and its saturation still sets
+flag ``saturated``.
+
+A minimum inside the range keeps its confidence when a neighbour is invalid
+(``cm`` or ``cp`` is 17 because the neighbour's row lies outside the frame or
+the band window, or its column outside the frame or the band row). A cost of
+17 does not tell why a candidate is invalid, and the points of the frame's
+first and last grid rows, whose outer neighbour always lies outside the frame,
+would otherwise never gain weight.
+
 Triangulation and filter
 ------------------------
 
