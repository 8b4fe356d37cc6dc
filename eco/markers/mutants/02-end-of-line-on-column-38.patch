deliberate test bug, a mutant of the marker logic: the end of line is set on
local column 38 in place of 39. It is no part of release 1.1. make
eco-marker-mutants applies it to a fresh copy of the release 1.1 sources, and
the testbench runs of design.json must fail.

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -129,7 +129,7 @@
     if (load & available) begin
       column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
       res_sof <= head_entry[FIELD_BITS];
-      res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
+      res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd37);
     end
   end
 
