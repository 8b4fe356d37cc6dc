diff --git a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -22,6 +22,10 @@
 cells (section *Spare cells*). Its RTL, function, ports and timing are release
 1.3's.
 
+Release 1.6 is release 1.5 with one change of function, made in metal and
+vias alone on release 1.5's layout: a point whose best candidate lies at an
+end of the search range has no confidence (section *Search*).
+
 Notation
 --------
 
