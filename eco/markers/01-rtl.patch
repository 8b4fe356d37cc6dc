diff --git a/rtl/rhe_output.sv b/rtl/rhe_output.sv
index a084f72..87fd8e8 100644
--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -34,6 +34,9 @@ module rhe_output
   logic popped;
   logic res_mark;
   logic [FIELD_BITS-1:0] res_fields;
+  logic res_sof;
+  logic res_eol;
+  logic [5:0] column;
   logic [FIELD_BITS-1:0] fields;
 
   logic [INDEX_BITS-1:0] write_next;
@@ -48,8 +51,9 @@ module rhe_output
     reset_copy <= rst_sync;
   end
 
-  // Store only the result bits that can be nonzero: bits 42:36 (confidence
-  // below its step of 8 and the high flags) are always zero.
+  // Store only the result bits that come from the core: bits 42:36 (confidence
+  // below its step of 8 and the high flags) are zero there. The frame and
+  // line markers, bits 37:36, are made at the output register below.
   assign fields = {s11_result[63:43], s11_result[35:0]};
 
   // Write each result into its own gated entry
@@ -116,7 +120,20 @@ module rhe_output
     end
   end
 
-  assign res_data = {res_fields[FIELD_BITS-1:36], 7'b0000000, res_fields[35:0]};
+  // Frame and line markers. Results leave in input order, 40 grid columns to
+  // a row, and the first result of a frame carries the frame's mark. The
+  // column of the result in the output register restarts at each mark and
+  // after each end of line, so the markers follow the geometry that the frame
+  // is processed with. They change only when a result is loaded.
+  always_ff @(posedge clk) begin
+    if (load & available) begin
+      column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
+      res_sof <= head_entry[FIELD_BITS];
+      res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
+    end
+  end
+
+  assign res_data = {res_fields[FIELD_BITS-1:36], 5'b00000, res_eol, res_sof, res_fields[35:0]};
 
   always_ff @(posedge clk) begin
     if (rst_sync | reset_copy) begin
