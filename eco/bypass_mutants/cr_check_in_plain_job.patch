The cr range check also applies to a plain job, so a plain job with cr 0 or above 32 is a bad job.

--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -253,7 +253,7 @@
                 if (input_channels == 6'd0 || input_channels > 6'(MAX_CIN)
                     || expanded_channels == 8'd0 || expanded_channels > 8'(MAX_CEXP)
                     || output_channels == 6'd0 || output_channels > 6'(MAX_COUT)
-                    || (!gate_bypass && (reduced_channels == 6'd0 || reduced_channels > 6'(MAX_CR)))
+                    || reduced_channels == 6'd0 || reduced_channels > 6'(MAX_CR)
                     || height == 16'd0 || strips == 8'd0) begin
                     job_next = JOB_ABORTED;
                     errors_next[ERROR_JOB] = 1'b1;
