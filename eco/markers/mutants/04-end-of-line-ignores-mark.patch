deliberate test bug, a mutant of the marker logic: the end of line is set from
the column count alone, so a start of frame that follows a result of local
column 38 also carries an end of line. It is no part of release 1.1. make
eco-marker-mutants applies it to a fresh copy of the release 1.1 sources, and
the testbench runs of design.json must fail.

--- a/rtl/rhe_output.sv
+++ b/rtl/rhe_output.sv
@@ -129,7 +129,7 @@
     if (load & available) begin
       column <= (head_entry[FIELD_BITS] | res_eol) ? 6'd0 : column + 6'd1;
       res_sof <= head_entry[FIELD_BITS];
-      res_eol <= ~head_entry[FIELD_BITS] & (column == 6'd38);
+      res_eol <= (column == 6'd38);
     end
   end
 
