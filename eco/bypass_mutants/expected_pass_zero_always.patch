The expected pass starts at 0 for every job as in release 1.5, so the first strip of a plain job is an order error.

--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -459,7 +459,7 @@
 
     always_ff @(posedge clk) begin
         if (job_start_next) begin
-            pass_q <= gate_bypass;
+            pass_q <= 1'b0;
             index_q <= '0;
         end else if (strip_done) begin
             if (index_q == strips - 8'd1) begin
