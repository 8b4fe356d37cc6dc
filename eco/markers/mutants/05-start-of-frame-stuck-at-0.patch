deliberate test bug, a mutant of the marker logic: the start of frame is never
set. It is no part of release 1.1. make eco-marker-mutants applies it to a
fresh copy of the release 1.1 sources, and the testbench runs of design.json
must fail.

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -128,7 +128,7 @@
   always_ff @(posedge clk) begin
     if (load & available) begin
       column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
-      res_sof <= head_entry[FIELD_BITS];
+      res_sof <= 1'b0;
       res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
     end
   end
