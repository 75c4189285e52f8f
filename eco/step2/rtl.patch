--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -201,7 +201,7 @@
   logic [3:0] revision;
 
   rev_code #(
-    .CODE(4'd1)
+    .CODE(4'd2)
   ) u_rev (
     .code(revision)
   );
@@ -209,6 +209,7 @@
   // push and status clears last one control cycle
   logic clear;
   logic [11:8] clear_high;
+  logic [7:6] clear_overflow;
   logic [5:2] clear_low;
 
   assign clear = reg_write && reg_addr == STATUS[11:2];
@@ -217,16 +218,17 @@
     if (!rst_n) begin
       push <= 1'b0;
       clear_high <= '0;
+      clear_overflow <= '0;
       clear_low <= '0;
     end else begin
       push <= reg_write && reg_addr == CTRL[11:2] && reg_wstrb[0] && reg_wdata[1];
       clear_high <= clear ? reg_wdata[11:8] & lanes[11:8] : 4'd0;
+      clear_overflow <= clear ? reg_wdata[7:6] & lanes[7:6] : 2'd0;
       clear_low <= clear ? reg_wdata[5:2] & lanes[5:2] : 4'd0;
     end
   end
 
-  // the overflow bits [7:6] have no flag in the base revision
-  assign status_clear = {clear_high, 2'b00, clear_low};
+  assign status_clear = {clear_high, clear_overflow, clear_low};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/corr_slice.sv
+++ b/rtl/corr_slice.sv
@@ -801,6 +801,7 @@
   logic        frame_done;
   logic        overrun;
   logic        discard;
+  logic [1:0]  overflow;
 
   spectral_accumulator u_accumulator (
     .clk(core_clk),
@@ -839,7 +840,8 @@
     .beat_taken(readout_taken),
     .ev_frame(frame_done),
     .ev_overrun(overrun),
-    .ev_discard(discard)
+    .ev_discard(discard),
+    .ev_overflow(overflow)
   );
 
   sram_32x512 u_acc_bank0 (
@@ -907,6 +909,7 @@
     .tone_ready(tone_ready),
     .spec_done(spec_done),
     .frame_done(frame_done),
+    .overflow(overflow),
     .status_clear(status_clear),
     .status(status),
     .overrun_count(overrun_count),
--- a/rtl/dp_status.sv
+++ b/rtl/dp_status.sv
@@ -15,6 +15,7 @@
   input  logic        tone_ready,
   input  logic        spec_done,
   input  logic        frame_done,
+  input  logic [1:0]  overflow,
 
   input  logic [11:2] status_clear,
 
@@ -27,27 +28,33 @@
 
   // clear commands are taken on their rising edge
   logic [11:9] clear_high_prev;
+  logic [7:6] clear_overflow_prev;
   logic [5:2] clear_low_prev;
   logic [11:9] clear_high;
+  logic [7:6] clear_overflow;
   logic [5:2] clear_low;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_high_prev <= '1;
+      clear_overflow_prev <= '1;
       clear_low_prev <= '1;
     end else begin
       clear_high_prev <= status_clear[11:9];
+      clear_overflow_prev <= status_clear[7:6];
       clear_low_prev <= status_clear[5:2];
     end
   end
 
   assign clear_high = status_clear[11:9] & ~clear_high_prev;
+  assign clear_overflow = status_clear[7:6] & ~clear_overflow_prev;
   assign clear_low = status_clear[5:2] & ~clear_low_prev;
 
   // sticky bits, a set beats a clear in the same cycle
   logic [11:9] set_high;
   logic [5:2] set_low;
   logic [11:9] sticky_high;
+  logic [7:6] sticky_overflow;
   logic [5:2] sticky_low;
 
   assign set_high = {spec_done, tone_ready, push_full};
@@ -56,14 +63,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sticky_high <= '0;
+      sticky_overflow <= '0;
       sticky_low <= '0;
     end else begin
       sticky_high <= sticky_high & ~clear_high | set_high;
+      sticky_overflow <= sticky_overflow & ~clear_overflow | overflow;
       sticky_low <= sticky_low & ~clear_low | set_low;
     end
   end
 
-  assign status = {sticky_high, wait_model, 2'b00, sticky_low, flushing, running};
+  assign status = {sticky_high, wait_model, sticky_overflow, sticky_low, flushing, running};
 
   // counters
   logic overrun_clk;
--- a/rtl/spectral_accumulator.sv
+++ b/rtl/spectral_accumulator.sv
@@ -37,7 +37,8 @@
   input  logic               beat_taken,
   output logic               ev_frame,
   output logic               ev_overrun,
-  output logic               ev_discard
+  output logic               ev_discard,
+  output logic [1:0]         ev_overflow
 );
 
   logic [15:0] last_frame;
@@ -218,8 +219,13 @@
     acc_old <= acc_addend;
   end
 
-  // accumulator adder
-  logic sum_clk;
+  // saturating accumulator adder
+  logic [31:0] acc_total;
+  logic        acc_overflow;
+  logic        sum_clk;
+
+  assign acc_total = acc_old + op_value[4];
+  assign acc_overflow = (acc_old[31] == op_value[4][31]) && (acc_total[31] != acc_old[31]);
 
   clock_gate u_sum_gate (
     .clk(clk),
@@ -229,7 +235,17 @@
   );
 
   always_ff @(posedge sum_clk) begin
-    acc_sum <= acc_old + op_value[4];
+    acc_sum <= acc_overflow ? {acc_old[31], {31{!acc_old[31]}}} : acc_total;
+  end
+
+  // one overflow event per bank
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ev_overflow <= '0;
+    end else begin
+      ev_overflow[0] <= op_valid[4] && acc_overflow && !op_bank[4];
+      ev_overflow[1] <= op_valid[4] && acc_overflow && op_bank[4];
+    end
   end
 
   // read-out starts once the last write into its bank has gone out
