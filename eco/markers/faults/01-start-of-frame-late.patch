deliberate test bug: the start-of-frame marker is set on the result after the
frame's first one. It is no part of release 1.1. make eco-bench-faults applies
it to a fresh copy of the release 1.1 sources and runs the workload run, whose
log must hold a line matching each of these:
must fail with: phase 0 result 0: got
must fail with: markers: phase 0 frame 0 has 1 start-of-frame results, first on its result 1

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -125,10 +125,13 @@
   // column of the result in the output register restarts at each mark and
   // after each end of line, so the markers follow the geometry that the frame
   // is processed with. They change only when a result is loaded.
+  logic sof_late;
+
   always_ff @(posedge clk) begin
     if (load & available) begin
       column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
-      res_sof <= head_entry[FIELD_BITS];
+      sof_late <= head_entry[FIELD_BITS];
+      res_sof <= sof_late;
       res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
     end
   end
