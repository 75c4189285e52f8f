--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -12,7 +12,7 @@
   input  logic [3:0]       reg_wstrb,
   output logic [31:0]      reg_rdata,
 
-  input  logic [11:0]      status,
+  input  logic [12:0]      status,
   input  logic [3:0]       queue_head,
   input  logic [3:0]       queue_tail,
   input  logic [4:0]       queue_count,
@@ -31,7 +31,7 @@
   output logic [15:0]      integ_frames,
   output logic [23:0]      tone_interval,
   output logic [7:0][31:0] freq,
-  output logic [11:2]      status_clear,
+  output logic [12:2]      status_clear,
   output logic             irq
 );
 
@@ -201,7 +201,7 @@
   logic [3:0] revision;
 
   rev_code #(
-    .CODE(4'd2)
+    .CODE(4'd3)
   ) u_rev (
     .code(revision)
   );
@@ -211,6 +211,7 @@
   logic [11:8] clear_high;
   logic [7:6] clear_overflow;
   logic [5:2] clear_low;
+  logic clear_clamp_b;
 
   assign clear = reg_write && reg_addr == STATUS[11:2];
 
@@ -220,21 +221,23 @@
       clear_high <= '0;
       clear_overflow <= '0;
       clear_low <= '0;
+      clear_clamp_b <= 1'b0;
     end else begin
       push <= reg_write && reg_addr == CTRL[11:2] && reg_wstrb[0] && reg_wdata[1];
       clear_high <= clear ? reg_wdata[11:8] & lanes[11:8] : 4'd0;
       clear_overflow <= clear ? reg_wdata[7:6] & lanes[7:6] : 2'd0;
       clear_low <= clear ? reg_wdata[5:2] & lanes[5:2] : 4'd0;
+      clear_clamp_b <= clear && reg_wdata[12] && reg_wstrb[1];
     end
   end
 
-  assign status_clear = {clear_high, clear_overflow, clear_low};
+  assign status_clear = {clear_clamp_b, clear_high, clear_overflow, clear_low};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(status[11:2] & irq_enable);
+      irq <= |(status[11:2] & irq_enable) || (status[12] && irq_enable[5]);
     end
   end
 
@@ -331,7 +334,7 @@
         TONE_INTERVAL[11:2]: reg_rdata = {8'd0, tone_interval};
         IRQ_ENABLE[11:2]: reg_rdata = {20'd0, irq_enable, 2'd0};
         CONFIG[11:2]: reg_rdata = {24'd0, revision, 4'(TONE_TRACKERS)};
-        STATUS[11:2]: reg_rdata = {20'd0, status};
+        STATUS[11:2]: reg_rdata = {19'd0, status};
         QUEUE[11:2]: reg_rdata = {11'd0, queue_count, 4'd0, queue_tail, 4'd0, queue_head};
         OVERRUN_COUNT[11:2]: reg_rdata = overrun_count;
         DISCARD_COUNT[11:2]: reg_rdata = discard_count;
--- a/rtl/corr_slice.sv
+++ b/rtl/corr_slice.sv
@@ -86,7 +86,7 @@
   logic [15:0]             integ_frames;
   logic [23:0]             tone_interval;
   logic [7:0][31:0]        freq;
-  logic [11:2]             status_clear;
+  logic [12:2]             status_clear;
 
   logic                    reg_write;
   logic                    reg_read;
@@ -106,7 +106,7 @@
   // core status
   logic                    running;
   logic                    flushing;
-  logic [11:0]             status;
+  logic [12:0]             status;
   logic [31:0]             overrun_count;
   logic [31:0]             discard_count;
   logic [31:0]             frame_count;
@@ -315,7 +315,8 @@
   logic [15:0] shadow_accel_b;
   logic        push_full;
   logic        model_empty;
-  logic        delay_clamp;
+  logic        delay_clamp_a;
+  logic        delay_clamp_b;
 
   model_sequencer u_sequencer (
     .clk(core_clk),
@@ -346,7 +347,8 @@
     .queued_mask(queued_mask),
     .push_full(push_full),
     .model_empty(model_empty),
-    .delay_clamp(delay_clamp)
+    .delay_clamp_a(delay_clamp_a),
+    .delay_clamp_b(delay_clamp_b)
   );
 
   // delay buffers
@@ -904,7 +906,8 @@
     .overrun(overrun),
     .discard(discard),
     .model_empty(model_empty),
-    .delay_clamp(delay_clamp),
+    .delay_clamp(delay_clamp_a),
+    .delay_clamp_b(delay_clamp_b),
     .push_full(push_full),
     .tone_ready(tone_ready),
     .spec_done(spec_done),
--- a/rtl/dp_status.sv
+++ b/rtl/dp_status.sv
@@ -11,15 +11,16 @@
   input  logic        discard,
   input  logic        model_empty,
   input  logic        delay_clamp,
+  input  logic        delay_clamp_b,
   input  logic        push_full,
   input  logic        tone_ready,
   input  logic        spec_done,
   input  logic        frame_done,
   input  logic [1:0]  overflow,
 
-  input  logic [11:2] status_clear,
+  input  logic [12:2] status_clear,
 
-  output logic [11:0] status,
+  output logic [12:0] status,
   output logic [31:0] overrun_count,
   output logic [31:0] discard_count,
   output logic [31:0] frame_count,
@@ -72,7 +73,23 @@
     end
   end
 
-  assign status = {sticky_high, wait_model, sticky_overflow, sticky_low, flushing, running};
+  // DELAY_CLAMP_B
+  // clear_clamp_b_ready holds the inverse of the clear's previous value, so that its reset to 0 acts as the
+  // reset to 1 of the other previous-value registers and a reset alone never makes a clear
+  logic clear_clamp_b_ready;
+  logic sticky_clamp_b;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_clamp_b_ready <= 1'b0;
+      sticky_clamp_b <= 1'b0;
+    end else begin
+      clear_clamp_b_ready <= !status_clear[12];
+      sticky_clamp_b <= sticky_clamp_b && !(status_clear[12] && clear_clamp_b_ready) || delay_clamp_b;
+    end
+  end
+
+  assign status = {sticky_clamp_b, sticky_high, wait_model, sticky_overflow, sticky_low, flushing, running};
 
   // counters
   logic overrun_clk;
--- a/rtl/model_sequencer.sv
+++ b/rtl/model_sequencer.sv
@@ -27,7 +27,8 @@
   output logic [15:0] queued_mask,
   output logic        push_full,
   output logic        model_empty,
-  output logic        delay_clamp
+  output logic        delay_clamp_a,
+  output logic        delay_clamp_b
 );
 
   localparam int RECORD_WORDS = 11;
@@ -41,6 +42,7 @@
   logic        switch_now;
   logic        resume;
   logic        retire;
+  logic        delay_clamp;
 
   // push command, taken on its rising edge
   logic        push_previous_q;
@@ -442,6 +444,12 @@
 
   assign model_active = active_q;
 
+  // clamp of each station
+  // the pulse of a clamp in either station is split by the shadow clamps, not by a second pulse register. In the
+  // pulse's cycle they still hold the record just made active, since the next fetch starts then at the earliest.
+  assign delay_clamp_a = delay_clamp && shadow_clamp_a_q;
+  assign delay_clamp_b = delay_clamp && shadow_clamp_b_q;
+
   // active delays
   logic delay_clk;
 
