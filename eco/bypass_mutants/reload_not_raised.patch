The records' reload still waits for gate_done, which a plain job never sets, so its first output pixel waits forever.

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -430,7 +430,7 @@
 
     assign gate_start = gate_start_q;
     // A plain job has no gate, so its records are read as soon as a strip runs
-    assign reload_request = run_q && (gate_bypass || (pixel_start && second_output && gate_done))
+    assign reload_request = run_q && (pixel_start && second_output && gate_done)
                          && !records_valid && !gate_busy;
     assign idle = !run_q && output_busy_q == 8'd0 && !gate_busy && !gate_hold && !gate_start_q;
 
