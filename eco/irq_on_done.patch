diff --git a/rtl/peipus_se.sv b/rtl/peipus_se.sv
index e6d680a..2497352 100644
--- a/rtl/peipus_se.sv
+++ b/rtl/peipus_se.sv
@@ -92,6 +92,7 @@ module peipus_se
     logic [7:0]   status_flags;
     logic         status_push;
     logic         status_taken;
+    logic         irq_on_done;
     logic [3:0]   groups;
 
     stream_in u_stream_in (
@@ -132,7 +133,8 @@ module peipus_se
         .status_due        (status_due),
         .status_flags      (status_flags),
         .status_push       (status_push),
-        .status_taken      (status_taken)
+        .status_taken      (status_taken),
+        .irq_on_done       (irq_on_done)
     );
 
     // No transfer while in reset
@@ -468,7 +470,8 @@ module peipus_se
         .status_taken  (status_taken),
         .done          (done),
         .irq           (irq),
-        .irq_clear     (irq_clear)
+        .irq_clear     (irq_clear),
+        .irq_on_done   (irq_on_done)
     );
 
     assign m_axis_tvalid = m_valid && !port_reset;
diff --git a/rtl/stream_in.sv b/rtl/stream_in.sv
index 3aac7f3..ee4ebb8 100644
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -50,7 +50,8 @@ module stream_in
     output logic         status_due,
     output logic [7:0]   status_flags,
     input  logic         status_push,
-    input  logic         status_taken
+    input  logic         status_taken,
+    output logic         irq_on_done
 );
 
     typedef enum logic [3:0] {
@@ -415,6 +416,16 @@ module stream_in
         end
     end
 
+    // Interrupt request of the running job, from release 1.2
+    // The enable leaves out accept, which would load s_axis_tvalid. The input side is
+    // ready in every cycle of STATE_JOB_BODY and leaves it only on the accepting edge or
+    // at reset, so the register holds the accepted descriptor's bit.
+    always_ff @(posedge clk) begin
+        if (state_q == STATE_JOB_BODY) begin
+            irq_on_done <= s_axis_tdata[66];
+        end
+    end
+
     // Strips expected next, and the strip handed to the sequencer
     always_ff @(posedge clk) begin
         if (reset) begin
diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
index aed13a9..cbbe188 100644
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -28,7 +28,8 @@ module stream_out
 
     output logic         done,
     output logic         irq,
-    input  logic         irq_clear
+    input  logic         irq_clear,
+    input  logic         irq_on_done
 );
 
     localparam int QUEUE = OUTPUT_ENTRIES - 1;
@@ -115,7 +116,7 @@ module stream_out
             irq <= 1'b0;
         end else begin
             done <= status_taken;
-            if (status_taken && head_data_q[ERROR_ANY]) begin
+            if (status_taken && (head_data_q[ERROR_ANY] || irq_on_done)) begin
                 irq <= 1'b1;
             end else if (irq_clear) begin
                 irq <= 1'b0;
