deliberate test bug, a mutant of the marker logic: the column count restarts
only at the frame mark, not after an end of line. It is no part of release
1.1. make eco-marker-mutants applies it to a fresh copy of the release 1.1
sources, and the testbench runs of design.json must fail.

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -127,7 +127,7 @@
   // is processed with. They change only when a result is loaded.
   always_ff @(posedge clk) begin
     if (load & available) begin
-      column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
+      column <= head_entry[FIELD_BITS] ? 6'd0 : column + 6'd1;
       res_sof <= head_entry[FIELD_BITS];
       res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
     end
