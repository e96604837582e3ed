The bypass register is clocked by beat slot 0's gated clock, whose gate opens only for pixel and LOAD beats, never for a descriptor or in reset, so the register keeps its old value.

--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -430,7 +430,7 @@
     // Plain block, from release 1.6
     // Loaded with the same enable as irq_on_done and for the same reason. The flop must
     // stay on the ungated clock, because no gate opens while a descriptor comes in.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge slot[0].slot_clock) begin
         if (reset) begin
             gate_bypass <= 1'b0;
         end else if (state_q == STATE_JOB_BODY) begin
