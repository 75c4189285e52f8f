module corr_slice #(
  parameter int TONE_TRACKERS = 2
) (
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  input  logic [7:0]  samp_tdata,
  input  logic        samp_tvalid,
  output logic        samp_tready,

  output logic [63:0] spec_tdata,
  output logic        spec_tvalid,
  output logic        spec_tlast,
  input  logic        spec_tready,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // clocks and resets
  logic ctl_clock;
  logic core_reset_early_n;
  logic core_reset_n;
  logic ctl_reset_n;

  clock_mux u_ctl_clock (
    .func_clk(ctl_clk),
    .test_clk(core_clk),
    .test_mode(test_mode),
    .clk_out(ctl_clock)
  );

  reset_sync #(
    .STAGES(4),
    .EARLY(2)
  ) u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_early(core_reset_early_n),
    .rst_n_out(core_reset_n)
  );

  reset_sync #(
    .STAGES(3),
    .EARLY(2)
  ) u_ctl_reset (
    .clk(ctl_clock),
    .rst_n_in(ctl_rst_n),
    .test_mode(test_mode),
    .rst_n_early(),
    .rst_n_out(ctl_reset_n)
  );

  // control registers
  logic                    run;
  logic                    push;
  logic [7:0]              fft_shift;
  logic [4:0]              xshift;
  logic [15:0]             integ_frames;
  logic [23:0]             tone_interval;
  logic [7:0][31:0]        freq;
  logic [11:2]             status_clear;

  logic                    reg_write;
  logic                    reg_read;
  logic [11:2]             reg_addr;
  logic [31:0]             reg_wdata;
  logic [3:0]              reg_wstrb;
  logic [31:0]             reg_rdata;

  logic                    mem_request;
  logic                    mem_write;
  logic                    mem_coeff;
  logic [7:0]              mem_addr;
  logic [31:0]             mem_wdata;
  logic [3:0]              mem_wstrb;
  logic [31:0]             mem_rdata;

  // core status
  logic                    running;
  logic                    flushing;
  logic [11:0]             status;
  logic [31:0]             overrun_count;
  logic [31:0]             discard_count;
  logic [31:0]             frame_count;
  logic [31:0]             spec_count;
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic [4:0]              queue_count;
  logic [15:0]             queued_mask;
  logic [7:0][31:0]        res_i;
  logic [7:0][31:0]        res_q;
  logic [7:0][31:0]        res_seq;

  cfg_axil #(
    .TONE_TRACKERS(TONE_TRACKERS)
  ) u_axil (
    .clk(ctl_clock),
    .rst_n(ctl_reset_n),
    .scan_en(scan_en),
    .awaddr(cfg_awaddr),
    .awvalid(cfg_awvalid),
    .awready(cfg_awready),
    .wdata(cfg_wdata),
    .wstrb(cfg_wstrb),
    .wvalid(cfg_wvalid),
    .wready(cfg_wready),
    .bresp(cfg_bresp),
    .bvalid(cfg_bvalid),
    .bready(cfg_bready),
    .araddr(cfg_araddr),
    .arvalid(cfg_arvalid),
    .arready(cfg_arready),
    .rdata(cfg_rdata),
    .rresp(cfg_rresp),
    .rvalid(cfg_rvalid),
    .rready(cfg_rready),
    .core_rst_n_early(core_reset_early_n),
    .core_rst_n(core_reset_n),
    .core_busy(running || flushing),
    .run(run),
    .model_queued(queued_mask),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_coeff(mem_coeff),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_rdata(mem_rdata)
  );

  cfg_regs #(
    .TONE_TRACKERS(TONE_TRACKERS)
  ) u_regs (
    .clk(ctl_clock),
    .rst_n(ctl_reset_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata),
    .status(status),
    .queue_head(queue_head),
    .queue_tail(queue_tail),
    .queue_count(queue_count),
    .overrun_count(overrun_count),
    .discard_count(discard_count),
    .frame_count(frame_count),
    .spec_count(spec_count),
    .res_i(res_i),
    .res_q(res_q),
    .res_seq(res_seq),
    .run(run),
    .push(push),
    .fft_shift(fft_shift),
    .xshift(xshift),
    .integ_frames(integ_frames),
    .tone_interval(tone_interval),
    .freq(freq),
    .status_clear(status_clear),
    .irq(cfg_irq)
  );

  // memory windows
  logic        model_p0_en;
  logic        model_p0_we;
  logic [3:0]  model_p0_wmask;
  logic [7:0]  model_p0_addr;
  logic [31:0] model_p0_wdata;
  logic [31:0] model_p0_rdata;
  logic        model_p1_en;
  logic [7:0]  model_p1_addr;
  logic [31:0] model_p1_rdata;

  logic        coeff_p0_en;
  logic        coeff_p0_we;
  logic [3:0]  coeff_p0_wmask;
  logic [7:0]  coeff_p0_addr;
  logic [31:0] coeff_p0_wdata;
  logic [31:0] coeff_p0_rdata;
  logic        coeff_p1_en;
  logic [7:0]  coeff_p1_addr;
  logic [31:0] coeff_p1_rdata;

  mem_window u_window (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request(mem_request),
    .write(mem_write),
    .coeff(mem_coeff),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .wstrb(mem_wstrb),
    .rdata(mem_rdata),
    .model_en(model_p0_en),
    .model_we(model_p0_we),
    .model_wmask(model_p0_wmask),
    .model_addr(model_p0_addr),
    .model_wdata(model_p0_wdata),
    .model_rdata(model_p0_rdata),
    .coeff_en(coeff_p0_en),
    .coeff_we(coeff_p0_we),
    .coeff_wmask(coeff_p0_wmask),
    .coeff_addr(coeff_p0_addr),
    .coeff_wdata(coeff_p0_wdata),
    .coeff_rdata(coeff_p0_rdata)
  );

  sram_32x256 u_model_ram (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(model_p0_en),
    .p0_we(model_p0_we),
    .p0_wmask(model_p0_wmask),
    .p0_addr(model_p0_addr),
    .p0_wdata(model_p0_wdata),
    .p0_rdata(model_p0_rdata),
    .p1_en(model_p1_en),
    .p1_addr(model_p1_addr),
    .p1_rdata(model_p1_rdata)
  );

  sram_32x256 u_coeff_ram (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(coeff_p0_en),
    .p0_we(coeff_p0_we),
    .p0_wmask(coeff_p0_wmask),
    .p0_addr(coeff_p0_addr),
    .p0_wdata(coeff_p0_wdata),
    .p0_rdata(coeff_p0_rdata),
    .p1_en(coeff_p1_en),
    .p1_addr(coeff_p1_addr),
    .p1_rdata(coeff_p1_rdata)
  );

  // ingress and run control
  logic       beat_valid;
  logic       beat_flush;
  logic [3:0] beat_a;
  logic [3:0] beat_b;
  logic       beat_switch;
  logic       dp_start;
  logic       wait_model;
  logic       flush_end;
  logic       model_active;

  samp_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .samp_tdata(samp_tdata),
    .samp_tvalid(samp_tvalid),
    .samp_tready(samp_tready),
    .cfg_run(run),
    .model_active(model_active),
    .beat_valid(beat_valid),
    .beat_flush(beat_flush),
    .beat_a(beat_a),
    .beat_b(beat_b),
    .dp_start(dp_start),
    .running(running),
    .flushing(flushing),
    .wait_model(wait_model),
    .flush_end(flush_end)
  );

  // model sequencer
  logic        model_load;
  logic [10:0] delay_a;
  logic [10:0] delay_b;
  logic [31:0] shadow_phase_a;
  logic [59:0] shadow_rate_a;
  logic [15:0] shadow_accel_a;
  logic [31:0] shadow_phase_b;
  logic [59:0] shadow_rate_b;
  logic [15:0] shadow_accel_b;
  logic        push_full;
  logic        model_empty;
  logic        delay_clamp;

  model_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_push(push),
    .dp_start(dp_start),
    .running(running),
    .beat_valid(beat_valid),
    .beat_flush(beat_flush),
    .beat_switch(beat_switch),
    .ram_p1_en(model_p1_en),
    .ram_p1_addr(model_p1_addr),
    .ram_p1_rdata(model_p1_rdata),
    .model_active(model_active),
    .model_load(model_load),
    .delay_a(delay_a),
    .delay_b(delay_b),
    .shadow_phase_a(shadow_phase_a),
    .shadow_rate_a(shadow_rate_a),
    .shadow_accel_a(shadow_accel_a),
    .shadow_phase_b(shadow_phase_b),
    .shadow_rate_b(shadow_rate_b),
    .shadow_accel_b(shadow_accel_b),
    .queue_head(queue_head),
    .queue_tail(queue_tail),
    .queue_count(queue_count),
    .queued_mask(queued_mask),
    .push_full(push_full),
    .model_empty(model_empty),
    .delay_clamp(delay_clamp)
  );

  // delay buffers
  logic       delay_a_p0_en;
  logic       delay_a_p0_we;
  logic [0:0] delay_a_p0_wmask;
  logic [9:0] delay_a_p0_addr;
  logic [7:0] delay_a_p0_wdata;
  logic       delay_a_p1_en;
  logic [9:0] delay_a_p1_addr;
  logic [7:0] delay_a_p1_rdata;
  logic       delayed_a_valid;
  logic       delayed_a_flush;
  logic       delayed_a_switch;
  logic       delayed_a_zero;
  logic [3:0] delayed_a_sample;

  logic       delay_b_p0_en;
  logic       delay_b_p0_we;
  logic [0:0] delay_b_p0_wmask;
  logic [9:0] delay_b_p0_addr;
  logic [7:0] delay_b_p0_wdata;
  logic       delay_b_p1_en;
  logic [9:0] delay_b_p1_addr;
  logic [7:0] delay_b_p1_rdata;
  logic       delayed_b_valid;
  logic       delayed_b_flush;
  logic       delayed_b_switch;
  logic       delayed_b_zero;
  logic [3:0] delayed_b_sample;

  delay_buffer u_delay_buffer_a (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .beat_valid(beat_valid),
    .beat_flush(beat_flush),
    .beat_switch(beat_switch),
    .beat_sample(beat_a),
    .delay(delay_a),
    .ram_p0_en(delay_a_p0_en),
    .ram_p0_we(delay_a_p0_we),
    .ram_p0_wmask(delay_a_p0_wmask),
    .ram_p0_addr(delay_a_p0_addr),
    .ram_p0_wdata(delay_a_p0_wdata),
    .ram_p1_en(delay_a_p1_en),
    .ram_p1_addr(delay_a_p1_addr),
    .ram_p1_rdata(delay_a_p1_rdata),
    .out_valid(delayed_a_valid),
    .out_flush(delayed_a_flush),
    .out_switch(delayed_a_switch),
    .out_zero(delayed_a_zero),
    .out_sample(delayed_a_sample)
  );

  delay_buffer u_delay_buffer_b (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .beat_valid(beat_valid),
    .beat_flush(beat_flush),
    .beat_switch(beat_switch),
    .beat_sample(beat_b),
    .delay(delay_b),
    .ram_p0_en(delay_b_p0_en),
    .ram_p0_we(delay_b_p0_we),
    .ram_p0_wmask(delay_b_p0_wmask),
    .ram_p0_addr(delay_b_p0_addr),
    .ram_p0_wdata(delay_b_p0_wdata),
    .ram_p1_en(delay_b_p1_en),
    .ram_p1_addr(delay_b_p1_addr),
    .ram_p1_rdata(delay_b_p1_rdata),
    .out_valid(delayed_b_valid),
    .out_flush(delayed_b_flush),
    .out_switch(delayed_b_switch),
    .out_zero(delayed_b_zero),
    .out_sample(delayed_b_sample)
  );

  sram_8x1024 #(
    .P0_READ(1'b0)
  ) u_delay_a (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(delay_a_p0_en),
    .p0_we(delay_a_p0_we),
    .p0_wmask(delay_a_p0_wmask),
    .p0_addr(delay_a_p0_addr),
    .p0_wdata(delay_a_p0_wdata),
    .p0_rdata(),
    .p1_en(delay_a_p1_en),
    .p1_addr(delay_a_p1_addr),
    .p1_rdata(delay_a_p1_rdata)
  );

  sram_8x1024 #(
    .P0_READ(1'b0)
  ) u_delay_b (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(delay_b_p0_en),
    .p0_we(delay_b_p0_we),
    .p0_wmask(delay_b_p0_wmask),
    .p0_addr(delay_b_p0_addr),
    .p0_wdata(delay_b_p0_wdata),
    .p0_rdata(),
    .p1_en(delay_b_p1_en),
    .p1_addr(delay_b_p1_addr),
    .p1_rdata(delay_b_p1_rdata)
  );

  // fringe rotators
  logic              rotated_a_valid;
  logic              rotated_a_flush;
  logic              rotated_a_zero;
  logic signed [4:0] rotated_a_i;
  logic signed [4:0] rotated_a_q;
  logic              rotated_b_valid;
  logic              rotated_b_flush;
  logic              rotated_b_zero;
  logic signed [4:0] rotated_b_i;
  logic signed [4:0] rotated_b_q;

  fringe_rotator u_rotator_a (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(delayed_a_valid),
    .in_flush(delayed_a_flush),
    .in_zero(delayed_a_zero),
    .in_switch(delayed_a_switch),
    .in_sample(delayed_a_sample),
    .model_load(model_load),
    .shadow_phase(shadow_phase_a),
    .shadow_rate(shadow_rate_a),
    .shadow_accel(shadow_accel_a),
    .out_valid(rotated_a_valid),
    .out_flush(rotated_a_flush),
    .out_zero(rotated_a_zero),
    .out_i(rotated_a_i),
    .out_q(rotated_a_q)
  );

  fringe_rotator u_rotator_b (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(delayed_b_valid),
    .in_flush(delayed_b_flush),
    .in_zero(delayed_b_zero),
    .in_switch(delayed_b_switch),
    .in_sample(delayed_b_sample),
    .model_load(model_load),
    .shadow_phase(shadow_phase_b),
    .shadow_rate(shadow_rate_b),
    .shadow_accel(shadow_accel_b),
    .out_valid(rotated_b_valid),
    .out_flush(rotated_b_flush),
    .out_zero(rotated_b_zero),
    .out_i(rotated_b_i),
    .out_q(rotated_b_q)
  );

  // tone trackers, register slot 4s+t against the bank's index s*TONE_TRACKERS+t
  logic [2*TONE_TRACKERS-1:0][31:0] tracker_freq;
  logic [2*TONE_TRACKERS-1:0][31:0] tracker_res_i;
  logic [2*TONE_TRACKERS-1:0][31:0] tracker_res_q;
  logic [2*TONE_TRACKERS-1:0][31:0] tracker_res_seq;
  logic                             tone_ready;

  for (genvar station = 0; station < 2; station++) begin : g_station
    for (genvar tracker = 0; tracker < 4; tracker++) begin : g_tracker
      if (tracker < TONE_TRACKERS) begin : g_present
        assign tracker_freq[station * TONE_TRACKERS + tracker] = freq[4 * station + tracker];
        assign res_i[4 * station + tracker] = tracker_res_i[station * TONE_TRACKERS + tracker];
        assign res_q[4 * station + tracker] = tracker_res_q[station * TONE_TRACKERS + tracker];
        assign res_seq[4 * station + tracker] = tracker_res_seq[station * TONE_TRACKERS + tracker];
      end else begin : g_absent
        assign res_i[4 * station + tracker] = '0;
        assign res_q[4 * station + tracker] = '0;
        assign res_seq[4 * station + tracker] = '0;
      end
    end
  end

  tone_bank #(
    .TONE_TRACKERS(TONE_TRACKERS)
  ) u_tones (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .cfg_tone_interval(tone_interval),
    .cfg_freq(tracker_freq),
    .a_valid(rotated_a_valid),
    .a_flush(rotated_a_flush),
    .a_zero(rotated_a_zero),
    .a_i(rotated_a_i),
    .a_q(rotated_a_q),
    .b_valid(rotated_b_valid),
    .b_flush(rotated_b_flush),
    .b_zero(rotated_b_zero),
    .b_i(rotated_b_i),
    .b_q(rotated_b_q),
    .res_i(tracker_res_i),
    .res_q(tracker_res_q),
    .res_seq(tracker_res_seq),
    .tone_ready(tone_ready)
  );

  // polyphase filter bank
  logic              hist_p0_en;
  logic              hist_p0_we;
  logic [3:0]        hist_p0_wmask;
  logic [8:0]        hist_p0_addr;
  logic [31:0]       hist_p0_wdata;
  logic              hist_p1_en;
  logic [8:0]        hist_p1_addr;
  logic [31:0]       hist_p1_rdata;
  logic              pfb_valid;
  logic              pfb_station;
  logic              pfb_flush;
  logic signed [15:0] pfb_i;
  logic signed [15:0] pfb_q;

  pfb u_pfb (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .rot_valid(rotated_a_valid),
    .rot_flush(rotated_a_flush),
    .rot_a_i(rotated_a_i),
    .rot_a_q(rotated_a_q),
    .rot_b_i(rotated_b_i),
    .rot_b_q(rotated_b_q),
    .coeff_p1_en(coeff_p1_en),
    .coeff_p1_addr(coeff_p1_addr),
    .coeff_p1_rdata(coeff_p1_rdata),
    .hist_p0_en(hist_p0_en),
    .hist_p0_we(hist_p0_we),
    .hist_p0_wmask(hist_p0_wmask),
    .hist_p0_addr(hist_p0_addr),
    .hist_p0_wdata(hist_p0_wdata),
    .hist_p1_en(hist_p1_en),
    .hist_p1_addr(hist_p1_addr),
    .hist_p1_rdata(hist_p1_rdata),
    .pfb_valid(pfb_valid),
    .pfb_station(pfb_station),
    .pfb_flush(pfb_flush),
    .pfb_i(pfb_i),
    .pfb_q(pfb_q)
  );

  sram_32x512 #(
    .P0_READ(1'b0)
  ) u_history_ram (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(hist_p0_en),
    .p0_we(hist_p0_we),
    .p0_wmask(hist_p0_wmask),
    .p0_addr(hist_p0_addr),
    .p0_wdata(hist_p0_wdata),
    .p0_rdata(),
    .p1_en(hist_p1_en),
    .p1_addr(hist_p1_addr),
    .p1_rdata(hist_p1_rdata)
  );

  // fft
  logic        delay1_p0_en;
  logic        delay1_p0_we;
  logic [3:0]  delay1_p0_wmask;
  logic [7:0]  delay1_p0_addr;
  logic [31:0] delay1_p0_wdata;
  logic        delay1_p1_en;
  logic [7:0]  delay1_p1_addr;
  logic [31:0] delay1_p1_rdata;
  logic        delay2_p0_en;
  logic        delay2_p0_we;
  logic [3:0]  delay2_p0_wmask;
  logic [7:0]  delay2_p0_addr;
  logic [31:0] delay2_p0_wdata;
  logic        delay2_p1_en;
  logic [7:0]  delay2_p1_addr;
  logic [31:0] delay2_p1_rdata;
  logic        delay3_p0_en;
  logic        delay3_p0_we;
  logic [3:0]  delay3_p0_wmask;
  logic [7:0]  delay3_p0_addr;
  logic [31:0] delay3_p0_wdata;
  logic        delay3_p1_en;
  logic [7:0]  delay3_p1_addr;
  logic [31:0] delay3_p1_rdata;
  logic               fft_valid;
  logic               fft_station;
  logic [7:0]         fft_index;
  logic               fft_drop;
  logic signed [15:0] fft_i;
  logic signed [15:0] fft_q;

  fft256 u_fft (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .cfg_fft_shift(fft_shift),
    .in_valid(pfb_valid),
    .in_station(pfb_station),
    .in_flush(pfb_flush),
    .in_i(pfb_i),
    .in_q(pfb_q),
    .delay1_p0_en(delay1_p0_en),
    .delay1_p0_we(delay1_p0_we),
    .delay1_p0_wmask(delay1_p0_wmask),
    .delay1_p0_addr(delay1_p0_addr),
    .delay1_p0_wdata(delay1_p0_wdata),
    .delay1_p1_en(delay1_p1_en),
    .delay1_p1_addr(delay1_p1_addr),
    .delay1_p1_rdata(delay1_p1_rdata),
    .delay2_p0_en(delay2_p0_en),
    .delay2_p0_we(delay2_p0_we),
    .delay2_p0_wmask(delay2_p0_wmask),
    .delay2_p0_addr(delay2_p0_addr),
    .delay2_p0_wdata(delay2_p0_wdata),
    .delay2_p1_en(delay2_p1_en),
    .delay2_p1_addr(delay2_p1_addr),
    .delay2_p1_rdata(delay2_p1_rdata),
    .delay3_p0_en(delay3_p0_en),
    .delay3_p0_we(delay3_p0_we),
    .delay3_p0_wmask(delay3_p0_wmask),
    .delay3_p0_addr(delay3_p0_addr),
    .delay3_p0_wdata(delay3_p0_wdata),
    .delay3_p1_en(delay3_p1_en),
    .delay3_p1_addr(delay3_p1_addr),
    .delay3_p1_rdata(delay3_p1_rdata),
    .out_valid(fft_valid),
    .out_station(fft_station),
    .out_index(fft_index),
    .out_drop(fft_drop),
    .out_i(fft_i),
    .out_q(fft_q)
  );

  sram_32x256 #(
    .P0_READ(1'b0)
  ) u_fft_delay1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(delay1_p0_en),
    .p0_we(delay1_p0_we),
    .p0_wmask(delay1_p0_wmask),
    .p0_addr(delay1_p0_addr),
    .p0_wdata(delay1_p0_wdata),
    .p0_rdata(),
    .p1_en(delay1_p1_en),
    .p1_addr(delay1_p1_addr),
    .p1_rdata(delay1_p1_rdata)
  );

  sram_32x256 #(
    .P0_READ(1'b0)
  ) u_fft_delay2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(delay2_p0_en),
    .p0_we(delay2_p0_we),
    .p0_wmask(delay2_p0_wmask),
    .p0_addr(delay2_p0_addr),
    .p0_wdata(delay2_p0_wdata),
    .p0_rdata(),
    .p1_en(delay2_p1_en),
    .p1_addr(delay2_p1_addr),
    .p1_rdata(delay2_p1_rdata)
  );

  sram_32x256 #(
    .P0_READ(1'b0)
  ) u_fft_delay3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(delay3_p0_en),
    .p0_we(delay3_p0_we),
    .p0_wmask(delay3_p0_wmask),
    .p0_addr(delay3_p0_addr),
    .p0_wdata(delay3_p0_wdata),
    .p0_rdata(),
    .p1_en(delay3_p1_en),
    .p1_addr(delay3_p1_addr),
    .p1_rdata(delay3_p1_rdata)
  );

  // cross-multiplier and accumulator
  logic               prod_valid;
  logic [7:0]         prod_chan;
  logic               prod_last;
  logic               prod_drop;
  logic signed [31:0] prod_re;
  logic signed [31:0] prod_im;

  cross_multiplier u_cross (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .cfg_xshift(xshift),
    .in_valid(fft_valid),
    .in_station(fft_station),
    .in_index(fft_index),
    .in_drop(fft_drop),
    .in_i(fft_i),
    .in_q(fft_q),
    .prod_valid(prod_valid),
    .prod_chan(prod_chan),
    .prod_last(prod_last),
    .prod_drop(prod_drop),
    .prod_re(prod_re),
    .prod_im(prod_im)
  );

  logic        bank0_p0_en;
  logic        bank0_p0_we;
  logic [3:0]  bank0_p0_wmask;
  logic [8:0]  bank0_p0_addr;
  logic [31:0] bank0_p0_wdata;
  logic [31:0] bank0_p0_rdata;
  logic        bank0_p1_en;
  logic [8:0]  bank0_p1_addr;
  logic [31:0] bank0_p1_rdata;
  logic        bank1_p0_en;
  logic        bank1_p0_we;
  logic [3:0]  bank1_p0_wmask;
  logic [8:0]  bank1_p0_addr;
  logic [31:0] bank1_p0_wdata;
  logic [31:0] bank1_p0_rdata;
  logic        bank1_p1_en;
  logic [8:0]  bank1_p1_addr;
  logic [31:0] bank1_p1_rdata;
  logic        readout_valid;
  logic [63:0] readout_data;
  logic        readout_last;
  logic        readout_taken;
  logic        frame_done;
  logic        overrun;
  logic        discard;

  spectral_accumulator u_accumulator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .flush_end(flush_end),
    .cfg_integ_frames(integ_frames),
    .prod_valid(prod_valid),
    .prod_chan(prod_chan),
    .prod_last(prod_last),
    .prod_drop(prod_drop),
    .prod_re(prod_re),
    .prod_im(prod_im),
    .bank0_p0_en(bank0_p0_en),
    .bank0_p0_we(bank0_p0_we),
    .bank0_p0_wmask(bank0_p0_wmask),
    .bank0_p0_addr(bank0_p0_addr),
    .bank0_p0_wdata(bank0_p0_wdata),
    .bank0_p0_rdata(bank0_p0_rdata),
    .bank0_p1_en(bank0_p1_en),
    .bank0_p1_addr(bank0_p1_addr),
    .bank0_p1_rdata(bank0_p1_rdata),
    .bank1_p0_en(bank1_p0_en),
    .bank1_p0_we(bank1_p0_we),
    .bank1_p0_wmask(bank1_p0_wmask),
    .bank1_p0_addr(bank1_p0_addr),
    .bank1_p0_wdata(bank1_p0_wdata),
    .bank1_p0_rdata(bank1_p0_rdata),
    .bank1_p1_en(bank1_p1_en),
    .bank1_p1_addr(bank1_p1_addr),
    .bank1_p1_rdata(bank1_p1_rdata),
    .beat_valid(readout_valid),
    .beat_data(readout_data),
    .beat_last(readout_last),
    .beat_taken(readout_taken),
    .ev_frame(frame_done),
    .ev_overrun(overrun),
    .ev_discard(discard)
  );

  sram_32x512 u_acc_bank0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(bank0_p0_en),
    .p0_we(bank0_p0_we),
    .p0_wmask(bank0_p0_wmask),
    .p0_addr(bank0_p0_addr),
    .p0_wdata(bank0_p0_wdata),
    .p0_rdata(bank0_p0_rdata),
    .p1_en(bank0_p1_en),
    .p1_addr(bank0_p1_addr),
    .p1_rdata(bank0_p1_rdata)
  );

  sram_32x512 u_acc_bank1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .p0_en(bank1_p0_en),
    .p0_we(bank1_p0_we),
    .p0_wmask(bank1_p0_wmask),
    .p0_addr(bank1_p0_addr),
    .p0_wdata(bank1_p0_wdata),
    .p0_rdata(bank1_p0_rdata),
    .p1_en(bank1_p1_en),
    .p1_addr(bank1_p1_addr),
    .p1_rdata(bank1_p1_rdata)
  );

  // spectrum stream
  logic spec_done;

  spec_egress u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .beat_valid(readout_valid),
    .beat_data(readout_data),
    .beat_last(readout_last),
    .beat_taken(readout_taken),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tready(spec_tready),
    .ev_packet(spec_done)
  );

  // status
  dp_status u_status (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .running(running),
    .flushing(flushing),
    .wait_model(wait_model),
    .overrun(overrun),
    .discard(discard),
    .model_empty(model_empty),
    .delay_clamp(delay_clamp),
    .push_full(push_full),
    .tone_ready(tone_ready),
    .spec_done(spec_done),
    .frame_done(frame_done),
    .status_clear(status_clear),
    .status(status),
    .overrun_count(overrun_count),
    .discard_count(discard_count),
    .frame_count(frame_count),
    .spec_count(spec_count)
  );

endmodule
