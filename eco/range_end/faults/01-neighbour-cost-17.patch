deliberate test bug: the confidence is zeroed for every minimum beside a
neighbour of cost 17, the rule that the plan review set aside (finding M4),
which also zeroes the points of the frame's first and last grid rows. It is no
part of release 1.6. make metal-directed applies it to a copy of the level's
RTL and runs the directed cases, whose first failure must be a result that the
RTL gives conf 0 and the case a non-zero one:
must fail with: [0-9a-f]+ \(height -?[0-9]+ conf 0 .*expected [0-9a-f]+ \(height -?[0-9]+ conf [1-9][0-9]* 

--- a/rtl/rhe_search.sv
+++ b/rtl/rhe_search.sv
@@ -198,9 +198,8 @@
     score = 5'd16 - s3_best_cost + 5'(margin);
   end
 
-  // Give no confidence to a best candidate at either end of the search range,
-  // whose true minimum may lie beyond it
-  assign range_end = (s3_best_offset == OFFSET_BITS'(H)) || (s3_best_offset == OFFSET_BITS'(-H));
+  // Give no confidence to a minimum beside an invalid neighbour
+  assign range_end = (s3_minus_cost == INVALID_COST) || (s3_plus_cost == INVALID_COST);
 
   always_ff @(posedge clk) begin
     s4_parallax <= parallax;
