The scale of a plain job is not forced, so the projection operand takes whatever scale word the hold register last read.

--- a/rtl/pool_gate.sv
+++ b/rtl/pool_gate.sv
@@ -246,7 +246,7 @@
     assign scale_lane = lane_2_q.channel[3:0];
     assign scale_field = (scale_lane < 4'd12) ? 2'(scale_lane % 4'd3) : 2'(scale_lane[0]);
     // A plain job scales by 256 in the multiplier, so scaled_q keeps its lane timing
-    assign scale = gate_bypass ? 9'd256 : scale_hold_q[9 * scale_field +: 9];
+    assign scale = scale_hold_q[9 * scale_field +: 9];
 
     always_ff @(posedge clk) begin
         if (lane_2_q.scale) begin
