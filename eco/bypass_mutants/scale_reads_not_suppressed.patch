The pass-2 scale reads of u_pool_scale go on in a plain job, whose scale is forced, so only the memory's pins show it.

--- a/rtl/pool_gate.sv
+++ b/rtl/pool_gate.sv
@@ -985,7 +985,7 @@
             schedule[43]: scale_word = 3'd5;
             default: scale_read = 1'b0;
         endcase
-        scale_read = scale_read && scale_output && !gate_bypass;
+        scale_read = scale_read && scale_output;
     end
 
     assign flush_read = issue.flush;
