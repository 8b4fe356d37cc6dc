diff --git a/rtl/rhe_search.sv b/rtl/rhe_search.sv
index 935ada6..8319e8b 100644
--- a/rtl/rhe_search.sv
+++ b/rtl/rhe_search.sv
@@ -77,6 +77,7 @@ module rhe_search
   logic signed [4:0] subrow;
   logic signed [7:0] parallax;
   logic [4:0] score;
+  logic range_end;
 
   // Rotate banks to candidates and pick the half word
   always_comb begin
@@ -197,9 +198,13 @@ module rhe_search
     score = 5'd16 - s3_best_cost + 5'(margin);
   end
 
+  // Give no confidence to a best candidate at either end of the search range,
+  // whose true minimum may lie beyond it
+  assign range_end = (s3_best_offset == OFFSET_BITS'(H)) || (s3_best_offset == OFFSET_BITS'(-H));
+
   always_ff @(posedge clk) begin
     s4_parallax <= parallax;
-    s4_score <= s3_match ? score : '0;
+    s4_score <= (s3_match && !range_end) ? score : '0;
   end
 
 endmodule
