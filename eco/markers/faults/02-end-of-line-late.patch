deliberate test bug: the end-of-line marker is set on the result after the last
one of each grid row, and the one due on a frame's last result is lost. It is
no part of release 1.1. make eco-bench-faults applies it to a fresh copy of
the release 1.1 sources and runs the workload run, whose log must hold a line
matching each of these:
must fail with: phase 0 result 39: got
must fail with: markers: phase 0 frame 0 \(2 strips of 16 grid rows, 1280 results\) has 31 end-of-line results, expected 32, 31 of them off column 39

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -127,9 +127,9 @@
   // is processed with. They change only when a result is loaded.
   always_ff @(posedge clk) begin
     if (load & available) begin
-      column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
+      column <= (head_entry[FIELD_BITS] | (column == 6'd39)) ? 6'd0 : column + 6'd1;
       res_sof <= head_entry[FIELD_BITS];
-      res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
+      res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd39);
     end
   end
 
