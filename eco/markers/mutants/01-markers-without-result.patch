deliberate test bug, a mutant of the marker logic: the marker registers and
the column count load on every output register load, also when no result is
available. It is no part of release 1.1. make eco-marker-mutants applies it to
a fresh copy of the release 1.1 sources, and the testbench runs of design.json
must fail.

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -126,7 +126,7 @@
   // after each end of line, so the markers follow the geometry that the frame
   // is processed with. They change only when a result is loaded.
   always_ff @(posedge clk) begin
-    if (load & available) begin
+    if (load) begin
       column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
       res_sof <= head_entry[FIELD_BITS];
       res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
