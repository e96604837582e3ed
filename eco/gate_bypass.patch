diff -ruN a/rtl/peipus_se.sv b/rtl/peipus_se.sv
--- a/rtl/peipus_se.sv
+++ b/rtl/peipus_se.sv
@@ -93,6 +93,7 @@
     logic         status_push;
     logic         status_taken;
     logic         irq_on_done;
+    logic         gate_bypass;
     logic [3:0]   groups;
 
     stream_in u_stream_in (
@@ -134,7 +135,8 @@
         .status_flags      (status_flags),
         .status_push       (status_push),
         .status_taken      (status_taken),
-        .irq_on_done       (irq_on_done)
+        .irq_on_done       (irq_on_done),
+        .gate_bypass       (gate_bypass)
     );
 
     // No transfer while in reset
@@ -180,6 +182,7 @@
         .release_buffer  (release_buffer),
         .stop_merge      (stop_merge),
         .gate_done       (gate_done),
+        .gate_bypass     (gate_bypass),
         .gate_busy       (gate_busy),
         .records_valid   (records_valid),
         .gate_start      (gate_start),
@@ -343,6 +346,7 @@
         .reset               (reset),
         .scan_enable         (scan_en),
         .job_start           (job_start),
+        .gate_bypass         (gate_bypass),
         .expanded_channels   (expanded_channels),
         .groups              (groups),
         .output_channels     (output_channels),
diff -ruN a/rtl/pool_gate.sv b/rtl/pool_gate.sv
--- a/rtl/pool_gate.sv
+++ b/rtl/pool_gate.sv
@@ -16,6 +16,7 @@
     input  logic                       scan_enable,
 
     input  logic                       job_start,
+    input  logic                       gate_bypass,
     input  logic [7:0]                 expanded_channels,
     input  logic [3:0]                 groups,
     input  logic [5:0]                 output_channels,
@@ -244,7 +245,8 @@
 
     assign scale_lane = lane_2_q.channel[3:0];
     assign scale_field = (scale_lane < 4'd12) ? 2'(scale_lane % 4'd3) : 2'(scale_lane[0]);
-    assign scale = scale_hold_q[9 * scale_field +: 9];
+    // A plain job scales by 256 in the multiplier, so scaled_q keeps its lane timing
+    assign scale = gate_bypass ? 9'd256 : scale_hold_q[9 * scale_field +: 9];
 
     always_ff @(posedge clk) begin
         if (lane_2_q.scale) begin
@@ -983,7 +985,7 @@
             schedule[43]: scale_word = 3'd5;
             default: scale_read = 1'b0;
         endcase
-        scale_read = scale_read && scale_output;
+        scale_read = scale_read && scale_output && !gate_bypass;
     end
 
     assign flush_read = issue.flush;
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -32,6 +32,7 @@
     input  logic                       stop_merge,
 
     input  logic                       gate_done,
+    input  logic                       gate_bypass,
     input  logic                       gate_busy,
     input  logic                       records_valid,
     output logic                       gate_start,
@@ -436,7 +437,9 @@
     end
 
     assign gate_start = gate_start_q;
-    assign reload_request = run_q && pixel_start && second_output && gate_done && !records_valid && !gate_busy;
+    // A plain job has no gate, so its records are read as soon as a strip runs
+    assign reload_request = run_q && (gate_bypass || (pixel_start && second_output && gate_done))
+                         && !records_valid && !gate_busy;
     assign idle = !run_q && output_busy_q == 8'd0 && !gate_busy && !gate_hold && !gate_start_q;
 
 endmodule
diff -ruN a/rtl/stream_in.sv b/rtl/stream_in.sv
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -51,7 +51,8 @@
     output logic [7:0]   status_flags,
     input  logic         status_push,
     input  logic         status_taken,
-    output logic         irq_on_done
+    output logic         irq_on_done,
+    output logic         gate_bypass
 );
 
     typedef enum logic [3:0] {
@@ -252,7 +253,7 @@
                 if (input_channels == 6'd0 || input_channels > 6'(MAX_CIN)
                     || expanded_channels == 8'd0 || expanded_channels > 8'(MAX_CEXP)
                     || output_channels == 6'd0 || output_channels > 6'(MAX_COUT)
-                    || reduced_channels == 6'd0 || reduced_channels > 6'(MAX_CR)
+                    || (!gate_bypass && (reduced_channels == 6'd0 || reduced_channels > 6'(MAX_CR)))
                     || height == 16'd0 || strips == 8'd0) begin
                     job_next = JOB_ABORTED;
                     errors_next[ERROR_JOB] = 1'b1;
@@ -426,6 +427,17 @@
         end
     end
 
+    // Plain block, from release 1.6
+    // Loaded with the same enable as irq_on_done and for the same reason. The flop must
+    // stay on the ungated clock, because no gate opens while a descriptor comes in.
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            gate_bypass <= 1'b0;
+        end else if (state_q == STATE_JOB_BODY) begin
+            gate_bypass <= s_axis_tdata[71];
+        end
+    end
+
     // Strips expected next, and the strip handed to the sequencer
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -447,7 +459,7 @@
 
     always_ff @(posedge clk) begin
         if (job_start_next) begin
-            pass_q <= 1'b0;
+            pass_q <= gate_bypass;
             index_q <= '0;
         end else if (strip_done) begin
             if (index_q == strips - 8'd1) begin
