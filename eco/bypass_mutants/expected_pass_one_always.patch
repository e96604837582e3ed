The expected pass starts at 1 for every job, so the first pass-1 strip of an SE job is an order error.

--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -459,7 +459,7 @@
 
     always_ff @(posedge clk) begin
         if (job_start_next) begin
-            pass_q <= gate_bypass;
+            pass_q <= 1'b1;
             index_q <= '0;
         end else if (strip_done) begin
             if (index_q == strips - 8'd1) begin
