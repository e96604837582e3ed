The bypass register is only ever set by a descriptor, so once a plain job has run every later job is plain until a reset.

--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -433,8 +433,8 @@
     always_ff @(posedge clk) begin
         if (reset) begin
             gate_bypass <= 1'b0;
-        end else if (state_q == STATE_JOB_BODY) begin
-            gate_bypass <= s_axis_tdata[71];
+        end else if (state_q == STATE_JOB_BODY && s_axis_tdata[71]) begin
+            gate_bypass <= 1'b1;
         end
     end
 
