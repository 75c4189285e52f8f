`timescale 1ns / 1ps

module ctl_units_tb;

  localparam int TONE_TRACKERS = 3;

  // clocks: every control edge is a core edge
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always begin
    #5.5555;
    core_clk = 1'b1;
    ctl_clk = !ctl_clk;
    #5.5555;
    core_clk = 1'b0;
  end

  logic ctl_clk_mux;
  logic core_rst_n_early;
  logic core_rst_n_sync;
  logic ctl_rst_n_early;
  logic ctl_rst_n_sync;

  clock_mux u_ctl_clock (
    .func_clk(ctl_clk),
    .test_clk(core_clk),
    .test_mode(test_mode),
    .clk_out(ctl_clk_mux)
  );

  // axi master side
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  // the ports take the master's signals and the resets at the falling core edge, away from every control edge
  logic core_rst_n_pin = 1'b0;
  logic ctl_rst_n_pin = 1'b0;
  logic [11:0] awaddr_pin = '0;
  logic awvalid_pin = 1'b0;
  logic [31:0] wdata_pin = '0;
  logic [3:0] wstrb_pin = '0;
  logic wvalid_pin = 1'b0;
  logic bready_pin = 1'b0;
  logic [11:0] araddr_pin = '0;
  logic arvalid_pin = 1'b0;
  logic rready_pin = 1'b0;

  // core reset at the next falling core edge, while the master completes a transfer
  logic reset_armed = 1'b0;

  always @(negedge core_clk) begin
    if (reset_armed) begin
      core_rst_n = 1'b0;
      reset_armed = 1'b0;
    end
    core_rst_n_pin = core_rst_n;
    ctl_rst_n_pin = ctl_rst_n;
    awaddr_pin = awaddr;
    awvalid_pin = awvalid;
    wdata_pin = wdata;
    wstrb_pin = wstrb;
    wvalid_pin = wvalid;
    bready_pin = bready;
    araddr_pin = araddr;
    arvalid_pin = arvalid;
    rready_pin = rready;
  end

  reset_sync #(.STAGES(4), .EARLY(2)) u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_early(core_rst_n_early),
    .rst_n_out(core_rst_n_sync)
  );

  reset_sync #(.STAGES(3), .EARLY(2)) u_ctl_reset (
    .clk(ctl_clk_mux),
    .rst_n_in(ctl_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_early(ctl_rst_n_early),
    .rst_n_out(ctl_rst_n_sync)
  );

  // core-domain stand-ins, changed at the falling core edge
  logic core_busy = 1'b0;
  logic [15:0] queued_mask = '0;
  logic dp_start = 1'b0;
  logic running = 1'b0;
  logic flushing = 1'b0;
  logic wait_model = 1'b0;
  logic ev_overrun = 1'b0;
  logic ev_discard = 1'b0;
  logic ev_model_empty = 1'b0;
  logic ev_delay_clamp = 1'b0;
  logic ev_push_full = 1'b0;
  logic ev_tone_ready = 1'b0;
  logic ev_spec_done = 1'b0;
  logic ev_frame = 1'b0;
  logic [7:0][31:0] res_i = '0;
  logic [7:0][31:0] res_q = '0;
  logic [7:0][31:0] res_seq = '0;
  logic swap = 1'b0;
  logic [31:0] next_i;
  logic [31:0] next_q;
  logic [31:0] next_seq;

  // result buffer of tracker B1 as a core register
  always @(posedge core_clk) begin
    if (swap) begin
      res_i[5] <= next_i;
      res_q[5] <= next_q;
      res_seq[5] <= next_seq;
    end
  end

  logic reg_write;
  logic reg_read;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0] reg_wstrb;
  logic [31:0] reg_rdata;
  logic mem_request;
  logic mem_write;
  logic mem_coeff;
  logic [7:0] mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0] mem_wstrb;
  logic [31:0] mem_rdata;

  logic cfg_run;
  logic cfg_push;
  logic [7:0] cfg_fft_shift;
  logic [4:0] cfg_xshift;
  logic [15:0] cfg_integ_frames;
  logic [23:0] cfg_tone_interval;
  logic [7:0][31:0] cfg_freq;
  logic [11:2] status_clear;
  logic cfg_irq;

  logic [11:0] status;
  logic [31:0] overrun_count;
  logic [31:0] discard_count;
  logic [31:0] frame_count;
  logic [31:0] spec_count;

  cfg_axil #(.TONE_TRACKERS(TONE_TRACKERS)) u_axil (
    .clk(ctl_clk_mux),
    .rst_n(ctl_rst_n_sync),
    .scan_en(scan_en),
    .awaddr(awaddr_pin),
    .awvalid(awvalid_pin),
    .awready(awready),
    .wdata(wdata_pin),
    .wstrb(wstrb_pin),
    .wvalid(wvalid_pin),
    .wready(wready),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready_pin),
    .araddr(araddr_pin),
    .arvalid(arvalid_pin),
    .arready(arready),
    .rdata(rdata),
    .rresp(rresp),
    .rvalid(rvalid),
    .rready(rready_pin),
    .core_rst_n_early(core_rst_n_early),
    .core_rst_n(core_rst_n_sync),
    .core_busy(core_busy),
    .run(cfg_run),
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

  cfg_regs #(.TONE_TRACKERS(TONE_TRACKERS)) u_regs (
    .clk(ctl_clk_mux),
    .rst_n(ctl_rst_n_sync),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata),
    .status(status),
    .queue_head(4'd5),
    .queue_tail(4'd9),
    .queue_count(5'd4),
    .overrun_count(overrun_count),
    .discard_count(discard_count),
    .frame_count(frame_count),
    .spec_count(spec_count),
    .res_i(res_i),
    .res_q(res_q),
    .res_seq(res_seq),
    .run(cfg_run),
    .push(cfg_push),
    .fft_shift(cfg_fft_shift),
    .xshift(cfg_xshift),
    .integ_frames(cfg_integ_frames),
    .tone_interval(cfg_tone_interval),
    .freq(cfg_freq),
    .status_clear(status_clear),
    .irq(cfg_irq)
  );

  dp_status u_status (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .running(running),
    .flushing(flushing),
    .wait_model(wait_model),
    .overrun(ev_overrun),
    .discard(ev_discard),
    .model_empty(ev_model_empty),
    .delay_clamp(ev_delay_clamp),
    .push_full(ev_push_full),
    .tone_ready(ev_tone_ready),
    .spec_done(ev_spec_done),
    .frame_done(ev_frame),
    .status_clear(status_clear),
    .status(status),
    .overrun_count(overrun_count),
    .discard_count(discard_count),
    .frame_count(frame_count),
    .spec_count(spec_count)
  );

  logic model_en;
  logic model_we;
  logic [3:0] model_wmask;
  logic [7:0] model_addr;
  logic [31:0] model_wdata;
  logic [31:0] model_rdata;
  logic coeff_en;
  logic coeff_we;
  logic [3:0] coeff_wmask;
  logic [7:0] coeff_addr;
  logic [31:0] coeff_wdata;
  logic [31:0] coeff_rdata;
  logic [31:0] unused_model_p1;
  logic [31:0] unused_coeff_p1;

  mem_window u_window (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .request(mem_request),
    .write(mem_write),
    .coeff(mem_coeff),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .wstrb(mem_wstrb),
    .rdata(mem_rdata),
    .model_en(model_en),
    .model_we(model_we),
    .model_wmask(model_wmask),
    .model_addr(model_addr),
    .model_wdata(model_wdata),
    .model_rdata(model_rdata),
    .coeff_en(coeff_en),
    .coeff_we(coeff_we),
    .coeff_wmask(coeff_wmask),
    .coeff_addr(coeff_addr),
    .coeff_wdata(coeff_wdata),
    .coeff_rdata(coeff_rdata)
  );

  sram_32x256 u_model_ram (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .p0_en(model_en),
    .p0_we(model_we),
    .p0_wmask(model_wmask),
    .p0_addr(model_addr),
    .p0_wdata(model_wdata),
    .p0_rdata(model_rdata),
    .p1_en(1'b0),
    .p1_addr(8'd0),
    .p1_rdata(unused_model_p1)
  );

  sram_32x256 u_coeff_ram (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .p0_en(coeff_en),
    .p0_we(coeff_we),
    .p0_wmask(coeff_wmask),
    .p0_addr(coeff_addr),
    .p0_wdata(coeff_wdata),
    .p0_rdata(coeff_rdata),
    .p1_en(1'b0),
    .p1_addr(8'd0),
    .p1_rdata(unused_coeff_p1)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s", what);
    end
  endtask

  task automatic expect_word(input logic [31:0] got, input logic [31:0] want, input string what);
    check(got === want, $sformatf("%s: read %h, expected %h", what, got, want));
  endtask

  // port 0 activity: exactly one core cycle per access
  int model_strobes = 0;
  int coeff_strobes = 0;
  int push_cycles = 0;

  always @(posedge core_clk) begin
    if (model_en) model_strobes++;
    if (coeff_en) coeff_strobes++;
    if (cfg_push) push_cycles++;
  end

  int write_handshakes = 0;
  int read_handshakes = 0;
  int write_responses = 0;
  int read_responses = 0;

  // the control domain starts from an unknown state until its synchronizer has filled
  logic ctl_reset_seen = 1'b0;

  always @(posedge ctl_clk_mux) begin
    if (ctl_reset_seen) begin
      if (awready && awvalid_pin) write_handshakes++;
      if (arready && arvalid_pin) read_handshakes++;
      if (bvalid && bready_pin) write_responses++;
      if (rvalid && rready_pin) read_responses++;
    end
  end

  // protocol monitor: ready only with the matching valid, write channels together
  always @(posedge ctl_clk_mux) begin
    if (ctl_reset_seen && ctl_rst_n_sync) begin
      if (awready !== wready) begin
        failed++;
        $display("MISS awready and wready differ at %t", $realtime);
      end
      if (awready && !(awvalid_pin && wvalid_pin)) begin
        failed++;
        $display("MISS awready without both valids at %t", $realtime);
      end
      if (arready && !arvalid_pin) begin
        failed++;
        $display("MISS arready without arvalid at %t", $realtime);
      end
    end
  end

  task automatic ctl_cycles(input int count);
    repeat (count) @(posedge ctl_clk_mux);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // every reset at the ports must meet the specification's minimum length
  realtime core_reset_fall = 0.0;
  realtime ctl_reset_fall = 0.0;

  always @(negedge core_rst_n_pin) core_reset_fall = $realtime;
  always @(negedge ctl_rst_n_pin) ctl_reset_fall = $realtime;

  always @(posedge core_rst_n_pin) begin
    if ($realtime - core_reset_fall < 4 * 11.111) begin
      failed++;
      $display("MISS core reset of %0.1f ns at %t", $realtime - core_reset_fall, $realtime);
    end
  end

  always @(posedge ctl_rst_n_pin) begin
    if ($realtime - ctl_reset_fall < 4 * 22.222) begin
      failed++;
      $display("MISS control reset of %0.1f ns at %t", $realtime - ctl_reset_fall, $realtime);
    end
  end

  // the master sets its signals after a control edge and samples at the falling control edge before the next one
  int response_delay_max = 3;
  int request_gap_max = 2;

  task automatic idle_gap();
    repeat ($urandom_range(request_gap_max)) @(posedge ctl_clk_mux);
    #1;
  endtask

  task automatic write_start(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
  endtask

  task automatic write_finish(output logic [1:0] resp);
    forever begin
      @(negedge ctl_clk_mux);
      if (awready) break;
    end
    write_accepted(resp);
  endtask

  // called at the falling edge where awready is seen
  task automatic write_accepted(output logic [1:0] resp);
    @(posedge ctl_clk_mux);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    ctl_cycles($urandom_range(response_delay_max));
    bready = 1'b1;
    forever begin
      @(negedge ctl_clk_mux);
      if (bvalid) break;
    end
    resp = bresp;
    @(posedge ctl_clk_mux);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    idle_gap();
    write_start(addr, data, strobe);
    write_finish(resp);
  endtask

  task automatic read_finish(output logic [31:0] data, output logic [1:0] resp);
    forever begin
      @(negedge ctl_clk_mux);
      if (arready) break;
    end
    read_accepted(data, resp);
  endtask

  // called at the falling edge where arready is seen
  task automatic read_accepted(output logic [31:0] data, output logic [1:0] resp);
    @(posedge ctl_clk_mux);
    #1;
    arvalid = 1'b0;
    ctl_cycles($urandom_range(response_delay_max));
    rready = 1'b1;
    forever begin
      @(negedge ctl_clk_mux);
      if (rvalid) break;
    end
    data = rdata;
    resp = rresp;
    @(posedge ctl_clk_mux);
    #1;
    rready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    idle_gap();
    araddr = addr;
    arvalid = 1'b1;
    read_finish(data, resp);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    check(resp == 2'b00, $sformatf("%s: write response %0d", what, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    expect_word(data, want, what);
    check(resp == want_resp, $sformatf("%s: read response %0d, expected %0d", what, resp, want_resp));
  endtask

  // the swap takes effect on the next core edge
  task automatic swap_result(input logic [31:0] value_i, input logic [31:0] value_q, input logic [31:0] value_seq);
    @(negedge core_clk);
    next_i = value_i;
    next_q = value_q;
    next_seq = value_seq;
    swap = 1'b1;
    @(negedge core_clk);
    swap = 1'b0;
  endtask

  // one-cycle core event, driven between core edges
  task automatic core_pulse(ref logic event_signal);
    @(negedge core_clk);
    event_signal = 1'b1;
    @(negedge core_clk);
    event_signal = 1'b0;
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FFT_SHIFT = 12'h004;
  localparam logic [11:0] XSHIFT = 12'h008;
  localparam logic [11:0] INTEG_FRAMES = 12'h00C;
  localparam logic [11:0] TONE_INTERVAL = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] CONFIG = 12'h018;
  localparam logic [11:0] STATUS = 12'h080;
  localparam logic [11:0] QUEUE = 12'h084;
  localparam logic [11:0] OVERRUN_COUNT = 12'h088;
  localparam logic [11:0] DISCARD_COUNT = 12'h08C;
  localparam logic [11:0] FRAME_COUNT = 12'h090;
  localparam logic [11:0] SPEC_COUNT = 12'h094;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [11:0] tracker(input int station, input int index, input int field);
    return 12'h100 + 12'(16 * (4 * station + index) + 4 * field);
  endfunction

  // model of the settings and both memories for the random traffic
  int transfers = 2000;
  logic run_model = 1'b0;
  logic [7:0] fft_shift_model = 8'hFF;
  logic [4:0] xshift_model = 5'd0;
  logic [15:0] integ_frames_model = 16'd1;
  logic [23:0] tone_interval_model = 24'h010000;
  logic [11:2] irq_enable_model = '0;
  logic [7:0][31:0] freq_model = '0;
  logic [31:0] model_words [256];
  logic [3:0] model_known [256];
  logic [31:0] coeff_words [256];
  logic [3:0] coeff_known [256];

  function automatic logic [31:0] lanes(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [11:0] random_register();
    case ($urandom_range(9))
      0: return CTRL;
      1: return FFT_SHIFT;
      2: return XSHIFT;
      3: return INTEG_FRAMES;
      4: return TONE_INTERVAL;
      5: return IRQ_ENABLE;
      6: return CONFIG;
      7: return QUEUE;
      8: return 12'h01C + 12'(4 * $urandom_range(24));
      default: return tracker($urandom_range(1), $urandom_range(3), 0);
    endcase
  endfunction

  function automatic logic [31:0] register_model(input logic [11:0] addr);
    if (addr >= 12'h100 && addr < 12'h180) begin
      if (addr[3:2] == 2'd0 && int'(addr[5:4]) < TONE_TRACKERS) return freq_model[addr[6:4]];
      return 32'd0;
    end
    case (addr)
      CTRL: return {31'd0, run_model};
      FFT_SHIFT: return {24'd0, fft_shift_model};
      XSHIFT: return {27'd0, xshift_model};
      INTEG_FRAMES: return {16'd0, integ_frames_model};
      TONE_INTERVAL: return {8'd0, tone_interval_model};
      IRQ_ENABLE: return {20'd0, irq_enable_model, 2'd0};
      CONFIG: return 32'(TONE_TRACKERS);
      QUEUE: return 32'h0004_0905;
      default: return 32'd0;
    endcase
  endfunction

  task automatic register_write_model(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = lanes(strobe);
    if (addr >= 12'h100 && addr < 12'h180) begin
      if (addr[3:2] == 2'd0 && int'(addr[5:4]) < TONE_TRACKERS) begin
        freq_model[addr[6:4]] = freq_model[addr[6:4]] & ~mask | value & mask;
      end
      return;
    end
    case (addr)
      CTRL: if (strobe[0]) run_model = value[0];
      FFT_SHIFT: if (strobe[0]) fft_shift_model = value[7:0];
      XSHIFT: if (strobe[0]) xshift_model = value[4:0];
      INTEG_FRAMES: integ_frames_model = integ_frames_model & ~mask[15:0] | value[15:0] & mask[15:0];
      TONE_INTERVAL: tone_interval_model = tone_interval_model & ~mask[23:0] | value[23:0] & mask[23:0];
      IRQ_ENABLE: irq_enable_model = irq_enable_model & ~mask[11:2] | value[11:2] & mask[11:2];
      default: ;
    endcase
  endtask

  // a core reset that touches a transfer may end it with SLVERR, and a write cut that way may or may not land
  logic random_resets = 1'b0;
  logic core_reset_touched = 1'b0;
  int random_reset_count = 0;
  int random_refused = 0;
  int random_cut = 0;
  int random_compared = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n_pin || !core_rst_n_early || !core_rst_n_sync) core_reset_touched = 1'b1;
  end

  initial begin
    forever begin
      wait (random_resets);
      core_cycles($urandom_range(400, 40));
      if (random_resets) begin
        core_rst_n = 1'b0;
        random_reset_count++;
        core_cycles($urandom_range(10, 4));
        core_rst_n = 1'b1;
      end
    end
  end

  task automatic random_transfer();
    int kind;
    int word;
    logic [11:0] addr;
    logic [31:0] value;
    logic [3:0] strobe;
    logic [31:0] got;
    logic [1:0] got_resp;
    logic refused;
    logic [31:0] known;
    logic [31:0] want;

    kind = $urandom_range(5);
    word = $urandom_range(255);
    value = $urandom;
    strobe = 4'($urandom);
    core_reset_touched = 1'b0;
    case (kind)
      0: begin
        addr = random_register();
        if (addr == QUEUE) addr = CONFIG;
        axi_write(addr, value, strobe, got_resp);
        check(got_resp == OKAY, $sformatf("random write %h: response %0d", addr, got_resp));
        register_write_model(addr, value, strobe);
      end
      1: begin
        addr = random_register();
        axi_read(addr, got, got_resp);
        if (got_resp == SLVERR && addr == QUEUE && core_reset_touched) begin
          random_cut++;
          expect_word(got, 32'd0, "random QUEUE read cut by a core reset");
        end else begin
          check(got_resp == OKAY, $sformatf("random read %h: response %0d", addr, got_resp));
          expect_word(got, register_model(addr), $sformatf("random read %h", addr));
        end
      end
      2, 4: begin
        addr = (kind == 2 ? 12'h400 : 12'h800) + 12'(4 * word);
        refused = kind == 2 ? queued_mask[word / 16] : run_model || core_busy;
        axi_write(addr, value, strobe, got_resp);
        if (refused) begin
          random_refused++;
          check(got_resp == SLVERR, $sformatf("random refused write %h: response %0d", addr, got_resp));
        end else if (got_resp == OKAY || !core_reset_touched) begin
          check(got_resp == OKAY, $sformatf("random write %h: response %0d", addr, got_resp));
          if (kind == 2) begin
            model_words[word] = model_words[word] & ~lanes(strobe) | value & lanes(strobe);
            model_known[word] |= strobe;
          end else begin
            coeff_words[word] = coeff_words[word] & ~lanes(strobe) | value & lanes(strobe);
            coeff_known[word] |= strobe;
          end
        end else if (kind == 2) begin
          random_cut++;
          model_known[word] &= ~strobe;
        end else begin
          random_cut++;
          coeff_known[word] &= ~strobe;
        end
      end
      default: begin
        addr = (kind == 3 ? 12'h400 : 12'h800) + 12'(4 * word);
        axi_read(addr, got, got_resp);
        known = lanes(kind == 3 ? model_known[word] : coeff_known[word]);
        want = kind == 3 ? model_words[word] : coeff_words[word];
        if (got_resp == SLVERR && core_reset_touched) begin
          random_cut++;
          expect_word(got, 32'd0, $sformatf("random read %h cut by a core reset", addr));
        end else begin
          check(got_resp == OKAY, $sformatf("random read %h: response %0d", addr, got_resp));
          if (known != 0) random_compared++;
          check((got & known) === (want & known), $sformatf("random read %h: read %h, expected %h in lanes %h",
                                                           addr, got, want, known));
        end
      end
    endcase

    // the core side changes between transfers
    if ($urandom_range(7) == 0) begin
      @(negedge core_clk);
      queued_mask = 16'($urandom) & 16'($urandom);
      core_busy = $urandom_range(3) == 0;
    end
  endtask

  logic [31:0] data;
  logic [1:0] resp;
  logic [1:0] resp_b;
  int count_before;
  string section = "start";
  int wait_cycles;

  initial begin
    // control reset blocks everything, even a request already waiting
    section = "control reset blocks everything, even a request already waiting";
    write_start(FFT_SHIFT, 32'h12, 4'hF);
    araddr = CONFIG;
    arvalid = 1'b1;
    ctl_cycles(6);
    check(!awready && !arready && !bvalid && !rvalid, "no handshake during control reset");
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    ctl_reset_seen = 1'b1;
    ctl_cycles(1);
    check(!awready && !arready, "no handshake before the control synchronizer releases");

    // write first when both wait: the read returns the written value
    section = "write first when both wait: the read returns the written value";
    araddr = FFT_SHIFT;
    write_finish(resp);
    check(resp == OKAY, "first write response");
    read_finish(data, resp);
    expect_word(data, 32'h12, "read waiting behind a write sees the new value");

    // reset values and the read-only register
    section = "reset values and the read-only register";
    read_expect(XSHIFT, 32'd0, OKAY, "XSHIFT reset");
    read_expect(INTEG_FRAMES, 32'd1, OKAY, "INTEG_FRAMES reset");
    read_expect(TONE_INTERVAL, 32'h10000, OKAY, "TONE_INTERVAL reset");
    read_expect(IRQ_ENABLE, 32'd0, OKAY, "IRQ_ENABLE reset");
    read_expect(CONFIG, 32'(TONE_TRACKERS), OKAY, "CONFIG");
    read_expect(QUEUE, 32'h0004_0905, OKAY, "QUEUE fields");
    write_ok(CONFIG, 32'hFFFF_FFFF, "write to CONFIG");
    read_expect(CONFIG, 32'(TONE_TRACKERS), OKAY, "CONFIG ignores writes");
    read_expect(12'h01C, 32'd0, OKAY, "unmapped control address");
    read_expect(12'h300, 32'd0, OKAY, "unmapped address");
    read_expect(12'hC00, 32'd0, OKAY, "address above the windows");
    write_ok(12'hFFC, 32'h5555_5555, "unmapped write");

    // byte strobes
    section = "byte strobes";
    write_ok(TONE_INTERVAL, 32'h00AB_CDEF, "TONE_INTERVAL");
    axi_write(TONE_INTERVAL, 32'h0012_3456, 4'b0010, resp);
    read_expect(TONE_INTERVAL, 32'h00AB_34EF, OKAY, "TONE_INTERVAL byte 1 only");
    check(cfg_tone_interval == 24'hAB34EF, "TONE_INTERVAL reaches its output");
    write_ok(XSHIFT, 32'hFFFF_FFFF, "XSHIFT");
    read_expect(XSHIFT, 32'h1F, OKAY, "XSHIFT width");
    write_ok(INTEG_FRAMES, 32'h0001_2345, "INTEG_FRAMES");
    read_expect(INTEG_FRAMES, 32'h2345, OKAY, "INTEG_FRAMES width");
    check(cfg_xshift == 5'h1F && cfg_integ_frames == 16'h2345 && cfg_fft_shift == 8'h12, "settings outputs");

    // RUN and the PUSH pulse
    section = "RUN and the PUSH pulse";
    count_before = push_cycles;
    write_ok(CTRL, 32'h3, "CTRL run and push");
    ctl_cycles(2);
    check(cfg_run, "RUN set");
    check(push_cycles - count_before == 2, $sformatf("PUSH lasts one control cycle (%0d core cycles)",
                                                     push_cycles - count_before));
    read_expect(CTRL, 32'h1, OKAY, "CTRL reads RUN, PUSH reads 0");
    axi_write(CTRL, 32'h2, 4'b0000, resp);
    check(cfg_run, "CTRL write with no strobe keeps RUN");
    write_ok(CTRL, 32'h0, "RUN cleared");
    check(!cfg_run, "RUN cleared at its output");

    // FREQ registers, present and absent trackers
    section = "FREQ registers, present and absent trackers";
    write_ok(tracker(0, 0, 0), 32'h1111_0000, "FREQ A0");
    write_ok(tracker(1, 2, 0), 32'h2222_0002, "FREQ B2");
    write_ok(tracker(0, 3, 0), 32'h3333_0003, "FREQ A3 absent");
    read_expect(tracker(0, 0, 0), 32'h1111_0000, OKAY, "FREQ A0 read");
    read_expect(tracker(1, 2, 0), 32'h2222_0002, OKAY, "FREQ B2 read");
    read_expect(tracker(0, 3, 0), 32'd0, OKAY, "FREQ A3 absent reads 0");
    check(cfg_freq[0] == 32'h1111_0000 && cfg_freq[6] == 32'h2222_0002 && cfg_freq[3] == 32'd0,
          "FREQ outputs by slot 4s+t");

    // RES_I captures RES_Q and RES_SEQ in the same edge
    section = "RES_I captures RES_Q and RES_SEQ in the same edge";
    swap_result(32'hA000_0001, 32'hB000_0001, 32'd1);
    ctl_cycles(1);
    read_expect(tracker(1, 1, 1), 32'hA000_0001, OKAY, "RES_I B1");
    swap_result(32'hA000_0002, 32'hB000_0002, 32'd2);
    ctl_cycles(1);
    read_expect(tracker(1, 1, 2), 32'hB000_0001, OKAY, "RES_Q holds the value of the RES_I read");
    read_expect(tracker(1, 1, 3), 32'd1, OKAY, "RES_SEQ holds the value of the RES_I read");
    read_expect(tracker(0, 3, 1), 32'd0, OKAY, "RES_I of an absent tracker");

    // the buffer changes on the very edge of the read: the hold must match the read
    section = "the buffer changes on the very edge of the read: the hold must match the read";
    fork
      begin
        araddr = tracker(1, 1, 1);
        arvalid = 1'b1;
        read_finish(data, resp);
      end
      begin
        @(negedge ctl_clk_mux);
        while (!arready) @(negedge ctl_clk_mux);
        swap_result(32'hA000_0003, 32'hB000_0003, 32'd3);
      end
    join
    expect_word(data, 32'hA000_0002, "RES_I read on the swap edge sees the old buffer");
    read_expect(tracker(1, 1, 2), 32'hB000_0002, OKAY, "RES_Q from the same old buffer");
    read_expect(tracker(1, 1, 3), 32'd2, OKAY, "RES_SEQ from the same old buffer");

    // model window
    section = "model window";
    write_ok(12'h400, 32'hCAFE_0001, "model word 0");
    write_ok(12'h7FC, 32'hCAFE_00FF, "model word 255");
    axi_write(12'h400, 32'h1234_5678, 4'b0100, resp);
    read_expect(12'h400, 32'hCA34_0001, OKAY, "model word 0 with byte 2 written");
    read_expect(12'h7FC, 32'hCAFE_00FF, OKAY, "model word 255");
    check(model_strobes == 5, $sformatf("one model port cycle per access (%0d)", model_strobes));

    // a write into a queued record is refused and changes nothing
    section = "a write into a queued record is refused and changes nothing";
    @(negedge core_clk);
    queued_mask = 16'h0002;
    axi_write(12'h440, 32'hDEAD_BEEF, 4'hF, resp);
    check(resp == SLVERR, "model write into queued record 1 gets SLVERR");
    axi_read(12'h440, data, resp);
    check(resp == OKAY, "queued record is still readable");
    write_ok(12'h480, 32'h0000_0480, "model write into record 2, not queued");
    @(negedge core_clk);
    queued_mask = 16'h0000;
    write_ok(12'h440, 32'h0000_0440, "record 1 after it left the queue");
    read_expect(12'h440, 32'h0000_0440, OKAY, "record 1 written");

    // coefficient window
    section = "coefficient window";
    write_ok(12'h800, 32'h0102_0304, "coefficient word 0");
    write_ok(12'hBFC, 32'hF1F2_F3F4, "coefficient word 255");
    read_expect(12'h800, 32'h0102_0304, OKAY, "coefficient word 0");
    read_expect(12'hBFC, 32'hF1F2_F3F4, OKAY, "coefficient word 255");
    count_before = coeff_strobes;
    @(negedge core_clk);
    core_busy = 1'b1;
    axi_write(12'h800, 32'hDEAD_BEEF, 4'hF, resp);
    check(resp == SLVERR, "coefficient write while the core runs gets SLVERR");
    read_expect(12'h800, 32'h0102_0304, OKAY, "coefficient read while the core runs");
    check(coeff_strobes - count_before == 1, "refused write never reaches the port");
    @(negedge core_clk);
    core_busy = 1'b0;
    write_ok(CTRL, 32'h1, "RUN set again");
    axi_write(12'h804, 32'hDEAD_BEEF, 4'hF, resp);
    check(resp == SLVERR, "coefficient write with RUN set gets SLVERR");
    write_ok(CTRL, 32'h0, "RUN cleared again");
    write_ok(12'h804, 32'h0000_0804, "coefficient write when idle");
    read_expect(12'h804, 32'h0000_0804, OKAY, "coefficient word 1");

    // sticky status, write one to clear
    section = "sticky status, write one to clear";
    core_pulse(ev_overrun);
    core_pulse(ev_discard);
    core_pulse(ev_model_empty);
    core_pulse(ev_delay_clamp);
    core_pulse(ev_push_full);
    core_pulse(ev_tone_ready);
    core_pulse(ev_spec_done);
    @(negedge core_clk);
    running = 1'b1;
    flushing = 1'b1;
    wait_model = 1'b1;
    ctl_cycles(1);
    read_expect(STATUS, 32'hF3F, OKAY, "every sticky bit and the three levels");
    write_ok(STATUS, 32'h0000_0FFF, "clear everything");
    read_expect(STATUS, 32'h103, OKAY, "levels remain after a clear");
    @(negedge core_clk);
    running = 1'b0;
    flushing = 1'b0;
    wait_model = 1'b0;
    core_pulse(ev_overrun);
    core_pulse(ev_spec_done);
    axi_write(STATUS, 32'h0000_0FFF, 4'b0001, resp);
    read_expect(STATUS, 32'h800, OKAY, "byte strobes limit the clear");
    write_ok(STATUS, 32'h0000_0800, "clear SPEC_DONE");
    read_expect(STATUS, 32'h000, OKAY, "STATUS clear");

    // a set in the same core cycle as the clear is taken wins
    section = "a set in the same core cycle as the clear is taken wins";
    fork
      write_ok(STATUS, 32'h0000_0004, "clear OVERRUN with a new overrun");
      begin
        @(negedge core_clk);
        while (!(status_clear[2] && !u_status.clear_low_prev[2])) @(negedge core_clk);
        ev_overrun = 1'b1;
        @(negedge core_clk);
        ev_overrun = 1'b0;
      end
    join
    read_expect(STATUS, 32'h004, OKAY, "set wins over clear");
    write_ok(STATUS, 32'h0000_0004, "clear OVERRUN");
    read_expect(STATUS, 32'h000, OKAY, "OVERRUN cleared");

    // counters
    section = "counters";
    read_expect(OVERRUN_COUNT, 32'd3, OKAY, "OVERRUN_COUNT");
    read_expect(DISCARD_COUNT, 32'd1, OKAY, "DISCARD_COUNT");
    read_expect(SPEC_COUNT, 32'd2, OKAY, "SPEC_COUNT");
    core_pulse(ev_frame);
    core_pulse(ev_frame);
    read_expect(FRAME_COUNT, 32'd2, OKAY, "FRAME_COUNT");
    core_pulse(dp_start);
    read_expect(FRAME_COUNT, 32'd0, OKAY, "FRAME_COUNT cleared by a start");
    read_expect(OVERRUN_COUNT, 32'd3, OKAY, "OVERRUN_COUNT kept over a start");

    // interrupt
    section = "interrupt";
    write_ok(IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE");
    read_expect(IRQ_ENABLE, 32'h0000_0FFC, OKAY, "IRQ_ENABLE bits [11:2]");
    check(!cfg_irq, "no interrupt without status");
    core_pulse(ev_tone_ready);
    ctl_cycles(2);
    check(cfg_irq, "interrupt on TONE_READY");
    write_ok(IRQ_ENABLE, 32'h0000_0004, "IRQ_ENABLE overrun only");
    ctl_cycles(1);
    check(!cfg_irq, "interrupt masked");
    write_ok(STATUS, 32'h0000_0400, "clear TONE_READY");

    // core reset: core targets wait, control targets do not
    section = "core reset: core targets wait, control targets do not";
    core_pulse(ev_overrun);
    ctl_cycles(2);
    check(cfg_irq, "interrupt on OVERRUN");
    core_rst_n = 1'b0;
    core_cycles(5);
    write_start(STATUS, 32'h0000_0FFF, 4'hF);
    araddr = CTRL;
    arvalid = 1'b1;
    read_finish(data, resp);
    check(awvalid && !bvalid, "core-target write waits while control read goes ahead");
    expect_word(data, 32'd0, "control read during core reset");
    araddr = 12'h400;
    arvalid = 1'b1;
    ctl_cycles(8);
    check(!arready && !awready, "model read and STATUS write held during core reset");
    check(!cfg_irq, "interrupt cleared with the core status");
    core_rst_n = 1'b1;
    wait_cycles = 0;
    while (!awready) begin
      @(negedge ctl_clk_mux);
      wait_cycles++;
    end
    check(wait_cycles >= 2, "write accepted only after the final stage releases");
    write_accepted(resp);
    check(resp == OKAY, "held STATUS write completes after the core reset");
    read_finish(data, resp);
    expect_word(data, 32'hCA34_0001, "held model read completes after the core reset");

    // a core reset that arrives during an accepted memory read
    section = "a core reset that arrives during an accepted memory read";
    araddr = 12'h7FC;
    arvalid = 1'b1;
    @(negedge ctl_clk_mux);
    while (!arready) @(negedge ctl_clk_mux);
    reset_armed = 1'b1;
    read_accepted(data, resp);
    check(resp == SLVERR && data == 32'd0, "memory read cut by a core reset gets SLVERR and 0");
    core_cycles(2);
    core_rst_n = 1'b1;
    core_cycles(6);
    read_expect(12'h7FC, 32'hCAFE_00FF, OKAY, "model contents kept over a core reset");

    // a core reset that arrives during an accepted memory write
    section = "a core reset that arrives during an accepted memory write";
    write_start(12'h408, 32'h0000_0408, 4'hF);
    @(negedge ctl_clk_mux);
    while (!awready) @(negedge ctl_clk_mux);
    reset_armed = 1'b1;
    write_accepted(resp);
    check(resp == SLVERR, "memory write cut by a core reset gets SLVERR");
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(6);

    // control reset drops a pending response and restores the settings
    section = "control reset drops a pending response and restores the settings";
    core_pulse(ev_discard);
    write_start(FFT_SHIFT, 32'h33, 4'hF);
    @(negedge ctl_clk_mux);
    while (!awready) @(negedge ctl_clk_mux);
    @(posedge ctl_clk_mux);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge ctl_clk_mux);
    check(bvalid, "response waits for bready");
    ctl_rst_n = 1'b0;
    ctl_cycles(5);
    check(!bvalid && !cfg_run && cfg_fft_shift == 8'hFF && cfg_freq[0] == 32'd0, "control reset state");
    ctl_rst_n = 1'b1;
    ctl_cycles(4);
    read_expect(tracker(1, 1, 2), 32'd0, OKAY, "hold register reset");
    read_expect(STATUS, 32'h008, OKAY, "core status kept over a control reset");
    read_expect(DISCARD_COUNT, 32'd1, OKAY, "core counter kept over a control reset");
    read_expect(OVERRUN_COUNT, 32'd0, OKAY, "core counters reset by the core reset");

    // random traffic with core resets, from the reset state of the control registers
    section = "random traffic";
    foreach (model_known[word]) model_known[word] = '0;
    foreach (coeff_known[word]) coeff_known[word] = '0;
    random_resets = 1'b1;
    for (int transfer = 0; transfer < transfers; transfer++) begin
      random_transfer();
    end
    random_resets = 1'b0;
    wait (core_rst_n);
    @(negedge core_clk);
    queued_mask = '0;
    core_busy = 1'b0;
    core_cycles(8);
    check(cfg_run == run_model && cfg_fft_shift == fft_shift_model && cfg_xshift == xshift_model &&
          cfg_integ_frames == integ_frames_model && cfg_tone_interval == tone_interval_model && cfg_freq == freq_model,
          "settings outputs after the random traffic");
    check(random_reset_count > 0, "no core reset in the random traffic");
    $display("%0d random transfers, %0d core resets: %0d memory reads compared, %0d writes refused, %0d cut by a reset",
             transfers, random_reset_count, random_compared, random_refused, random_cut);

    // the write response dropped by the control reset is the only one missing
    check(write_handshakes == write_responses + 1 && read_handshakes == read_responses,
          $sformatf("one response per transfer (writes %0d/%0d, reads %0d/%0d)", write_handshakes,
                    write_responses, read_handshakes, read_responses));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("transfers=%d", transfers));
    #2ms;
    #(transfers * 1us);
    $display("BENCH FAIL watchdog in %s", section);
    $finish;
  end

endmodule
