--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -201,7 +201,7 @@
   logic [3:0] revision;
 
   rev_code #(
-    .CODE(4'd0)
+    .CODE(4'd1)
   ) u_rev (
     .code(revision)
   );
--- a/rtl/model_sequencer.sv
+++ b/rtl/model_sequencer.sv
@@ -267,11 +267,16 @@
     end
   end
 
+  // Half a table step is added to the phase as it enters its shadow register and is carried by every later step of
+  // the rotator, so the rotator's truncated table index is the rounded one. The adder stays out of the one-cycle
+  // phase loop and out of the table path.
+  localparam logic [31:0] HALF_STEP = 32'h0080_0000;
+
   always_ff @(posedge word_clk[2] or negedge rst_n) begin
     if (!rst_n) begin
       shadow_phase_a <= '0;
     end else begin
-      shadow_phase_a <= ram_p1_rdata;
+      shadow_phase_a <= ram_p1_rdata + HALF_STEP;
     end
   end
 
@@ -313,7 +318,7 @@
     if (!rst_n) begin
       shadow_phase_b <= '0;
     end else begin
-      shadow_phase_b <= ram_p1_rdata;
+      shadow_phase_b <= ram_p1_rdata + HALF_STEP;
     end
   end
 
