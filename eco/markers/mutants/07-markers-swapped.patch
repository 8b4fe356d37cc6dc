deliberate test bug, a mutant of the marker logic: the two marker bits trade
places in the result word. It is no part of release 1.1. make
eco-marker-mutants applies it to a fresh copy of the release 1.1 sources, and
the testbench runs of design.json must fail.

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -133,7 +133,7 @@
     end
   end
 
-  assign res_data = {res_fields[FIELD_BITS-1:36], 5'b00000, res_eol, res_sof, res_fields[35:0]};
+  assign res_data = {res_fields[FIELD_BITS-1:36], 5'b00000, res_sof, res_eol, res_fields[35:0]};
 
   always_ff @(posedge clk) begin
     if (rst_sync | reset_copy) begin
