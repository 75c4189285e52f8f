`timescale 1ns/1ps

module corr_slice_tb;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FFT_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_XSHIFT = 12'h008;
  localparam logic [11:0] ADDR_INTEG_FRAMES = 12'h00C;
  localparam logic [11:0] ADDR_TONE_INTERVAL = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_CONFIG = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h080;
  localparam logic [11:0] ADDR_QUEUE = 12'h084;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h088;
  localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h08C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h090;
  localparam logic [11:0] ADDR_SPEC_COUNT = 12'h094;
  localparam logic [11:0] ADDR_TRACKERS = 12'h100;
  localparam logic [11:0] ADDR_MODEL = 12'h400;
  localparam logic [11:0] ADDR_COEFF = 12'h800;

  // status bits
  localparam int RUNNING = 0;
  localparam int FLUSHING = 1;
  localparam int OVERRUN = 2;
  localparam int DISCARD = 3;
  localparam int MODEL_EMPTY = 4;
  localparam int DELAY_CLAMP = 5;
  localparam int OVF0 = 6;
  localparam int OVF1 = 7;
  localparam int WAIT_MODEL = 8;
  localparam int PUSH_FULL = 9;
  localparam int TONE_READY = 10;
  localparam int SPEC_DONE = 11;
  localparam int DELAY_CLAMP_B = 12;
  localparam logic [31:0] STICKY = 32'h0000_0FFC;
  localparam logic [31:0] OVF_BITS = 32'h0000_00C0;
  localparam logic [31:0] CLAMP_BITS = 32'h0000_1020;

  // revisions, from CONFIG[7:4]
  localparam int BASE = 0;
  localparam int ROUND = 1;
  localparam int STEP2 = 2;
  localparam int STEP2M = 3;

  // mean tone phase error in table steps: half a step when the index is truncated, none when it is rounded.
  // The rotator's output rounding adds 1/16 of an LSB to each part of every sample, which turns the mean by an
  // amount that the bench works out from the tone's phase and magnitude.
  localparam real TRUNCATED_BIAS = 0.5;
  localparam real ROUNDING_OFFSET = 0.0625;
  localparam real BIAS_TOLERANCE = 0.1;
  localparam int BIAS_PHASES_MIN = 8;
  localparam int BIAS_RESULTS_MIN = 3;
  localparam int BIAS_SEGMENTS_MAX = 16;
  localparam real TWO_PI = 6.283185307179586;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FRAME = 256;
  localparam int RECORD_WORDS = 16;
  localparam int MAX_PHASES = 8;
  localparam int MAX_CONFIG = 8192;
  localparam int MAX_RECORD_WORDS = RECORD_WORDS * 16 * MAX_PHASES;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_SPECTRUM_WORDS = FRAME * 128;
  localparam int MAX_TONE_WORDS = 65536;
  localparam int AXI_PATIENCE = 4000;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ports
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [7:0]  samp_tdata = '0;
  logic        samp_tvalid = 1'b0;
  logic        samp_tready;
  logic [63:0] spec_tdata;
  logic        spec_tvalid;
  logic        spec_tlast;
  logic        spec_tready = 1'b1;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic        cfg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // inputs that the bench's tasks set reach the ports through copies made at the falling edge, because logic
  // that depends on a variable written from a class method is not updated in Verilator
  logic        core_rst_n_pin = 1'b0;
  logic        ctl_rst_n_pin = 1'b0;
  logic [11:0] cfg_awaddr_pin = '0;
  logic        cfg_awvalid_pin = 1'b0;
  logic [31:0] cfg_wdata_pin = '0;
  logic [3:0]  cfg_wstrb_pin = '0;
  logic        cfg_wvalid_pin = 1'b0;
  logic        cfg_bready_pin = 1'b0;
  logic [11:0] cfg_araddr_pin = '0;
  logic        cfg_arvalid_pin = 1'b0;
  logic        cfg_rready_pin = 1'b0;

  always @(negedge core_clk) begin
    cfg_awaddr_pin = cfg_awaddr;
    cfg_awvalid_pin = cfg_awvalid;
    cfg_wdata_pin = cfg_wdata;
    cfg_wstrb_pin = cfg_wstrb;
    cfg_wvalid_pin = cfg_wvalid;
    cfg_bready_pin = cfg_bready;
    cfg_araddr_pin = cfg_araddr;
    cfg_arvalid_pin = cfg_arvalid;
    cfg_rready_pin = cfg_rready;
    core_rst_n_pin = core_rst_n;
    ctl_rst_n_pin = ctl_rst_n;
  end

  corr_slice dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n_pin),
    .ctl_rst_n(ctl_rst_n_pin),
    .samp_tdata(samp_tdata),
    .samp_tvalid(samp_tvalid),
    .samp_tready(samp_tready),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tready(spec_tready),
    .cfg_awaddr(cfg_awaddr_pin),
    .cfg_awvalid(cfg_awvalid_pin),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata_pin),
    .cfg_wstrb(cfg_wstrb_pin),
    .cfg_wvalid(cfg_wvalid_pin),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready_pin),
    .cfg_araddr(cfg_araddr_pin),
    .cfg_arvalid(cfg_arvalid_pin),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready_pin),
    .cfg_irq(cfg_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks from one time base
  real    period_ns = 11.111;
  longint cycle = 0;
  bit     ctl_edge = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      ctl_edge = !ctl_edge;
      ctl_clk = ctl_edge;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // verdict
  string test_name = "";
  string step = "start";
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d, %s: %s", cycle, step, message);
    if (errors <= 20) $display("BENCH ERROR cycle %0d (%s): %s", cycle, step, message);
    if (errors == 50) begin
      $display("BENCH FAIL %s: 50 errors, first at %s", test_name, first_error);
      $fatal(1, "too many errors");
    end
  endfunction

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $display("BENCH FAIL %s: watchdog after %0d cycles in step %s", test_name, cycle, step);
    $fatal(1, "watchdog");
  end

  // private random numbers, so that every simulator draws the same sequence
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // case data
  logic [31:0] meta_words [64];
  logic [31:0] config_words [MAX_CONFIG];
  logic [31:0] record_words [MAX_RECORD_WORDS];
  logic [7:0]  sample_beats [MAX_BEATS];
  logic [63:0] spectrum_words [MAX_SPECTRUM_WORDS];
  logic [31:0] tone_words [MAX_TONE_WORDS];

  int phase_count = 0;
  int phase_writes [MAX_PHASES];
  int phase_records [MAX_PHASES];
  int phase_beats [MAX_PHASES];
  int phase_packets [MAX_PHASES];
  int phase_rows [MAX_PHASES];
  int phase_trackers [MAX_PHASES];
  logic [31:0] phase_status [MAX_PHASES];
  int phase_frames [MAX_PHASES];
  int phase_discarded [MAX_PHASES];
  int phase_first_write [MAX_PHASES];
  int phase_first_record [MAX_PHASES];
  int phase_first_beat [MAX_PHASES];
  int phase_first_packet [MAX_PHASES];
  int phase_first_tone [MAX_PHASES];
  int tracker_count = 0;
  int revision = BASE;
  string revision_name = "base";
  string case_root = "tests/cases/";

  // RES_Q and RES_SEQ are hold registers in the control domain, so of the tracker words only a present RES_I counts
  function automatic bit core_target(input logic [11:0] address);
    if (address >= 12'h080 && address < 12'h100) return 1'b1;
    if (address >= 12'h100 && address < 12'h180 && address[3:2] == 2'd1 && int'(address[5:4]) < tracker_count) return 1'b1;
    if (address >= 12'h400 && address < 12'hC00) return 1'b1;
    return 1'b0;
  endfunction

  // reset history at the ports, counted from the first edge that samples a port low or high; core edges for
  // core_rst_n and control edges for ctl_rst_n, so core_window(5, 4) runs from five edges after the fall to four
  // after the rise
  bit     core_port_low = 1'b0;
  longint core_fall = 0;
  longint core_rise = 0;
  bit     ctl_port_low = 1'b0;
  longint ctl_count = 0;
  longint ctl_fall = 0;
  longint ctl_rise = 0;
  longint ctl_rise_cycle = 0;
  bit     checks_on = 1'b0;

  function automatic bit core_window(input int after_fall, input int after_rise);
    return core_fall > 0 && cycle >= core_fall + after_fall && (core_port_low || cycle <= core_rise + after_rise);
  endfunction

  function automatic bit ctl_window(input int after_fall, input int after_rise);
    return ctl_fall > 0 && ctl_count >= ctl_fall + after_fall && (ctl_port_low || ctl_count <= ctl_rise + after_rise);
  endfunction

  // sample source
  int     source_first = 0;
  int     source_count = 0;
  int     source_next = 0;
  int     source_gate = 0;
  longint source_open = NEVER;
  bit     source_on = 1'b0;
  int     source_gap_chance = 0;
  int     source_spacing = 0;
  int     source_gap_one = -1;
  int     source_gap_two = -1;
  int     gap_left = 0;
  int     beats_accepted = 0;
  longint accept_cycle [MAX_BEATS];
  longint tready_forbid_from = 1;
  longint tready_required_from = 0;

  // idle cycles after a beat beyond the one in which samp_tready is low anyway
  function automatic int gap_after(input int beat);
    int extra;
    extra = source_spacing;
    if (beat == source_gap_one) extra += 1;
    if (beat == source_gap_two) extra += 2;
    if (source_gap_chance > 0 && chance(source_gap_chance)) extra += 1 + int'(next_random() % 2);
    return (extra > 0) ? extra + 2 : 0;
  endfunction

  always @(posedge core_clk) begin : source
    bit offer;
    if (samp_tvalid === 1'b1 && samp_tready === 1'b1) begin
      if (source_next < MAX_BEATS) accept_cycle[source_next] = cycle;
      source_next++;
      beats_accepted++;
      gap_left = gap_after(source_next - 1);
    end
    if (gap_left > 0) gap_left--;
    offer = source_on && source_next < source_count && (source_next < source_gate || cycle >= source_open) && gap_left == 0;
    samp_tvalid <= offer;
    if (offer) samp_tdata <= sample_beats[source_first + source_next];
  end

  // spectrum sink
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;

  int     sink_mode = SINK_READY;
  int     sink_chance = 100;
  bit     sink_on = 1'b0;
  int     packet_beat = 0;
  int     packets_received = 0;
  int     expected_packet = 0;
  int     expected_end = 0;
  int     skip_packet = -1;
  int     packet_mismatches = 0;
  int     failed_packets = 0;
  longint packet_end_cycle [256];
  int     stall_packet = -1;
  int     stall_length = 0;
  int     stall_seen = 0;
  bit     hold_armed = 1'b0;
  longint hold_release = NEVER;

  task automatic sink_restart(input int first_packet, input int count);
    packet_beat = 0;
    packets_received = 0;
    expected_packet = first_packet;
    expected_end = first_packet + count;
    packet_mismatches = 0;
  endtask

  function automatic void take_spectrum_beat();
    logic [63:0] expected;
    if (expected_packet >= expected_end) begin
      if (packet_beat == 0) fail($sformatf("a packet beyond the %0d expected ones", expected_end));
    end else begin
      expected = spectrum_words[FRAME * expected_packet + packet_beat];
      if (spec_tdata !== expected) begin
        if (packet_mismatches == 0) begin
          fail($sformatf("packet %0d beat %0d: %016x, expected %016x", expected_packet, packet_beat, spec_tdata, expected));
        end
        packet_mismatches++;
      end
    end
    if (spec_tlast !== (packet_beat == FRAME - 1)) fail($sformatf("spec_tlast %b on beat %0d", spec_tlast, packet_beat));
    packet_beat++;
    if (packet_beat == FRAME || spec_tlast === 1'b1) begin
      if (packets_received < 256) packet_end_cycle[packets_received] = cycle;
      if (packet_mismatches > 0) begin
        $display("packet %0d: %0d of %0d beats differ", expected_packet, packet_mismatches, packet_beat);
        failed_packets++;
      end
      packets_received++;
      expected_packet++;
      if (expected_packet == skip_packet) expected_packet++;
      packet_beat = 0;
      packet_mismatches = 0;
    end
  endfunction

  function automatic bit sink_ready();
    bit ready;
    ready = (sink_mode == SINK_RANDOM) ? chance(sink_chance) : 1'b1;
    if (stall_packet >= 0 && expected_packet == stall_packet && packet_beat == 0 && stall_seen < stall_length) begin
      ready = 1'b0;
      if (spec_tvalid === 1'b1) stall_seen++;
    end
    if (hold_armed && packet_beat == FRAME - 1 && cycle + 1 < hold_release) ready = 1'b0;
    return ready;
  endfunction

  always @(posedge core_clk) begin : sink
    if (sink_on && spec_tvalid === 1'b1 && spec_tready === 1'b1) take_spectrum_beat();
    spec_tready <= sink_ready();
  end

  // port rules, checked in every cycle
  localparam int OPEN_NONE = 0;
  localparam int OPEN_WRITE = 1;
  localparam int OPEN_READ = 2;

  bit          samp_taken_before = 1'b0;
  bit          spec_waiting_before = 1'b0;
  logic [63:0] spec_tdata_before = '0;
  logic        spec_tlast_before = 1'b0;
  bit          b_waiting_before = 1'b0;
  logic [1:0]  bresp_before = '0;
  bit          r_waiting_before = 1'b0;
  logic [1:0]  rresp_before = '0;
  logic [31:0] rdata_before = '0;
  int          open_transfer = OPEN_NONE;
  bit          open_core_target = 1'b0;
  longint      open_accepted = 0;
  longint      open_presented = 0;
  bit          open_hit_by_reset = 1'b0;
  logic        irq_between = 1'b0;
  bit          irq_between_valid = 1'b0;
  logic [31:0] irq_enable_shadow = '0;
  int          irq_quiet = 0;

  always @(posedge core_clk) begin : port_rules
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;

    if (core_rst_n_pin === 1'b0 && !core_port_low) begin
      core_port_low = 1'b1;
      core_fall = cycle;
    end else if (core_rst_n_pin === 1'b1 && core_port_low) begin
      core_port_low = 1'b0;
      core_rise = cycle;
    end

    // core domain outputs
    if (core_window(5, 4)) begin
      if (samp_tready !== 1'b0) fail("samp_tready high while the core is in reset");
      if (spec_tvalid !== 1'b0) fail("spec_tvalid high while the core is in reset");
    end
    if (checks_on) begin
      if (samp_taken_before && samp_tready !== 1'b0) fail("samp_tready high in the cycle after an accepted beat");
      if (tready_forbid_from > 0 && cycle >= tready_forbid_from && samp_tready !== 1'b0) begin
        fail("samp_tready high while the core has no active model or is not running");
      end
      if (tready_required_from > 0 && cycle >= tready_required_from && !samp_taken_before && samp_tready !== 1'b1) begin
        fail("samp_tready low while the core runs with a record and took no beat in the last cycle");
      end
      if (spec_waiting_before && !core_window(1, 6)) begin
        if (spec_tvalid !== 1'b1) fail("spec_tvalid fell before its beat was taken");
        else if (spec_tdata !== spec_tdata_before || spec_tlast !== spec_tlast_before) fail("spec_tdata or spec_tlast changed while the beat waited");
      end
    end
    samp_taken_before = samp_tvalid === 1'b1 && samp_tready === 1'b1;
    spec_waiting_before = spec_tvalid === 1'b1 && spec_tready !== 1'b1;
    spec_tdata_before = spec_tdata;
    spec_tlast_before = spec_tlast;

    // control domain outputs, on control edges
    if (!ctl_edge) begin
      irq_between = cfg_irq;
      irq_between_valid = checks_on;
    end else begin
      ctl_count++;
      if (ctl_rst_n_pin === 1'b0 && !ctl_port_low) begin
        ctl_port_low = 1'b1;
        ctl_fall = ctl_count;
      end else if (ctl_rst_n_pin === 1'b1 && ctl_port_low) begin
        ctl_port_low = 1'b0;
        ctl_rise = ctl_count;
        ctl_rise_cycle = cycle;
      end
      aw_taken = cfg_awvalid_pin === 1'b1 && cfg_awready === 1'b1;
      w_taken = cfg_wvalid_pin === 1'b1 && cfg_wready === 1'b1;
      ar_taken = cfg_arvalid_pin === 1'b1 && cfg_arready === 1'b1;
      b_taken = cfg_bvalid === 1'b1 && cfg_bready_pin === 1'b1;
      r_taken = cfg_rvalid === 1'b1 && cfg_rready_pin === 1'b1;

      if (ctl_window(4, 3)) begin
        if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0) fail("AXI4-Lite ready high in control reset");
        if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0) fail("AXI4-Lite response valid in control reset");
        if (cfg_irq !== 1'b0) fail("cfg_irq high in control reset");
        open_transfer = OPEN_NONE;
        irq_enable_shadow = '0;
        irq_quiet = 0;
      end else if (checks_on) begin
        if (!ctl_window(1, 4)) begin
          if (irq_between_valid && cfg_irq !== irq_between) fail("cfg_irq changed between control edges");
          if (b_waiting_before && (cfg_bvalid !== 1'b1 || cfg_bresp !== bresp_before)) fail("write response changed before bready");
          if (r_waiting_before && (cfg_rvalid !== 1'b1 || cfg_rresp !== rresp_before || cfg_rdata !== rdata_before)) begin
            fail("read response changed before rready");
          end
        end
        if (aw_taken != w_taken) fail("write address and write data accepted in different cycles");
        // the bench's master drops its request when the control reset is asserted, while the slave runs on until
        // its synchronizer asserts, so a response without a handshake is let pass in that gap
        if (!ctl_window(1, 0)) begin
          if (cfg_bvalid === 1'b1 && open_transfer != OPEN_WRITE) fail("bvalid with no write open");
          if (cfg_rvalid === 1'b1 && open_transfer != OPEN_READ) fail("rvalid with no read open");
        end

        // a core-target transfer that the core reset caught must end in SLVERR
        if (open_transfer != OPEN_NONE && open_core_target && core_window(2, 0) && open_accepted <= core_fall + 3) open_hit_by_reset = 1'b1;
        if ((b_taken && cfg_bresp !== SLVERR || r_taken && cfg_rresp !== SLVERR) && open_hit_by_reset && cycle > core_fall + 10) begin
          fail("a core-target transfer caught by the core reset ended without SLVERR");
        end
        if (r_taken && cfg_rresp === SLVERR && cfg_rdata !== '0) fail("SLVERR read with data other than 0");

        if (b_taken || r_taken) open_transfer = OPEN_NONE;
        // the final core stage asserts at the edge core_fall + 3, so an acceptance from the next edge on would meet a
        // core in reset
        if (aw_taken && w_taken) begin
          if (open_transfer != OPEN_NONE) fail("a write accepted while another transfer was open");
          if (ar_taken) fail("a write and a read accepted in the same cycle");
          if (core_target(cfg_awaddr_pin) && core_window(4, 3)) fail($sformatf("write to %03x accepted while the core was in reset", cfg_awaddr_pin));
          open_transfer = OPEN_WRITE;
          open_core_target = core_target(cfg_awaddr_pin);
          open_accepted = cycle;
          open_hit_by_reset = 1'b0;
          if (cfg_awaddr_pin == ADDR_IRQ_ENABLE) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (cfg_wstrb_pin[lane]) irq_enable_shadow[8 * lane +: 8] = cfg_wdata_pin[8 * lane +: 8];
            end
            irq_enable_shadow &= STICKY;
            irq_quiet = 0;
          end
        end else if (ar_taken) begin
          if (open_transfer != OPEN_NONE) fail("a read accepted while another transfer was open");
          if (core_target(cfg_araddr_pin) && core_window(4, 3)) fail($sformatf("read of %03x accepted while the core was in reset", cfg_araddr_pin));
          open_transfer = OPEN_READ;
          open_core_target = core_target(cfg_araddr_pin);
          open_accepted = cycle;
          open_hit_by_reset = 1'b0;
        end

        if (irq_enable_shadow == '0) begin
          if (irq_quiet >= 3 && cfg_irq !== 1'b0) fail("cfg_irq high with IRQ_ENABLE clear");
          irq_quiet++;
        end
      end
      b_waiting_before = cfg_bvalid === 1'b1 && cfg_bready_pin !== 1'b1;
      bresp_before = cfg_bresp;
      r_waiting_before = cfg_rvalid === 1'b1 && cfg_rready_pin !== 1'b1;
      rresp_before = cfg_rresp;
      rdata_before = cfg_rdata;
    end
  end

  // AXI4-Lite master
  bit axi_busy = 1'b0;
  bit axi_abort = 1'b0;
  bit ctl_reset_held = 1'b0;

  // phases of a case
  logic [3:0]  run_tail = '0;
  logic [31:0] spec_count_before = '0;
  logic [31:0] discard_count_before = '0;
  logic [31:0] overrun_count_before = '0;
  int          overruns_expected = 0;
  int          hook = 0;
  logic [31:0] last_status = '0;
  logic [31:0] status_cleared = '0;

  localparam int HOOK_NONE = 0;
  localparam int HOOK_TONES = 1;
  localparam int HOOK_SET_WINS = 2;
  localparam int HOOK_BIAS = 3;
  localparam int HOOK_CLAMP_B = 4;
  localparam int HOOK_OVF_SWEEP = 5;

  // tracker 0 in the bias case, by segment and station: phase error in turns and magnitude
  longint bias_truth [BIAS_SEGMENTS_MAX][2];
  real    bias_sum [BIAS_SEGMENTS_MAX][2];
  real    bias_magnitude [BIAS_SEGMENTS_MAX][2];
  int     bias_count [BIAS_SEGMENTS_MAX][2];

  // last cycles at which cfg_irq was seen to rise and to fall
  longint irq_rose = 0;
  longint irq_fell = 0;
  logic   irq_seen = 1'b0;

  always @(posedge core_clk) begin : irq_edges
    if (cfg_irq === 1'b1 && irq_seen !== 1'b1) irq_rose = cycle;
    if (cfg_irq === 1'b0 && irq_seen === 1'b1) irq_fell = cycle;
    irq_seen = cfg_irq;
  end

  // clear of OVF0 swept across the clamped add of the overflow case's sweep phase
  localparam int SWEEP_POINTS = 6;
  localparam int SWEEP_FIRST = -2;
  int sweep_outcome [SWEEP_POINTS];

  // lengths in beats of the bench's own records for the clamp cases, and the beats by which the source is held
  // ahead of a clamp
  localparam int CLAMP_LENGTH = 16;
  localparam int PLAIN_LENGTH = 32;
  localparam int CLAMP_LEAD = 16;

  // cycles from the write response of a push to the switch beat of its record in the pause case
  localparam int PAUSE_LEAD = 66;

  // tone reads around a swap, by beat parity
  localparam int MAX_INTERVALS = 4096;
  int crossings_old [2];
  int crossings_new [2];

  // transfers that a reset cuts, and by which reset
  localparam int CUT_READ = 0;
  localparam int CUT_WRITE = 1;
  localparam int CUT_PUSH = 2;
  localparam int BY_CORE = 0;
  localparam int BY_CONTROL = 1;
  localparam int BY_BOTH = 2;

  // targets of the reset sweep, and how each case ended
  localparam int SWEEP_MODEL_READ = 0;
  localparam int SWEEP_MODEL_WRITE = 1;
  localparam int SWEEP_COEFF_READ = 2;
  localparam int SWEEP_COEFF_WRITE = 3;
  localparam int SWEEP_QUEUE_READ = 4;
  localparam int SWEEP_STATUS_WRITE = 5;
  localparam int SWEEP_RESULT_READ = 6;
  localparam int SWEEP_PUSH = 7;
  localparam int SWEEP_TARGETS = 8;
  localparam int ENDED_BEFORE = 0;
  localparam int ENDED_AFTER = 1;
  localparam int ENDED_SLVERR = 2;
  localparam int ENDED_DROPPED = 3;
  localparam int ENDED_UNTAKEN = 4;
  localparam int WRITE_KEPT = 5;
  localparam int WRITE_LOST = 6;
  localparam int PROBE_FIRST = 7;
  localparam int CASES = 8;

  int sweep_tally [3][SWEEP_TARGETS][9];

  class bench;

    static task tick(input int count = 1);
      repeat (count) @(posedge core_clk);
    endtask

    static task ctl_tick(input int count = 1);
      repeat (count) begin
        @(posedge core_clk);
        while (!ctl_edge) @(posedge core_clk);
      end
    endtask

    static task finish_run();
      tick(4);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors, first at %s", test_name, errors, first_error);
        $fatal(1, "bench failed");
      end
      $finish(0);
    endtask

    static function bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    static task load_case(input string name);
      string folder;
      int writes;
      int records;
      int beats;
      int packets;
      int tones;
      folder = {case_root, name, "/"};
      // a word that meta.hex lacks reads as all ones
      foreach (meta_words[i]) meta_words[i] = '1;
      if (!file_exists({folder, "meta.hex"})) begin
        fail({"no case files in ", folder});
        return;
      end
      $readmemh({folder, "meta.hex"}, meta_words);
      phase_count = meta_words[0];
      if (phase_count < 1 || phase_count > MAX_PHASES) begin
        fail($sformatf("case %s has %0d phases", name, phase_count));
        phase_count = 0;
        return;
      end
      $readmemh({folder, "config.hex"}, config_words);
      $readmemh({folder, "records.hex"}, record_words);
      $readmemh({folder, "samples.hex"}, sample_beats);
      if (file_exists({folder, "spectra.hex"})) $readmemh({folder, "spectra.hex"}, spectrum_words);
      if (file_exists({folder, "tones.hex"})) $readmemh({folder, "tones.hex"}, tone_words);

      writes = 0;
      records = 0;
      beats = 0;
      packets = 0;
      tones = 0;
      for (int phase = 0; phase < phase_count; phase++) begin
        phase_writes[phase] = meta_words[1 + 9 * phase];
        phase_records[phase] = meta_words[2 + 9 * phase];
        phase_beats[phase] = meta_words[3 + 9 * phase];
        phase_packets[phase] = meta_words[4 + 9 * phase];
        phase_rows[phase] = meta_words[5 + 9 * phase];
        phase_trackers[phase] = meta_words[6 + 9 * phase];
        phase_status[phase] = meta_words[7 + 9 * phase];
        phase_frames[phase] = meta_words[8 + 9 * phase];
        phase_discarded[phase] = meta_words[9 + 9 * phase];
        phase_first_write[phase] = writes;
        phase_first_record[phase] = records;
        phase_first_beat[phase] = beats;
        phase_first_packet[phase] = packets;
        phase_first_tone[phase] = tones;
        writes += phase_writes[phase];
        records += phase_records[phase];
        beats += phase_beats[phase];
        packets += phase_packets[phase];
        tones += phase_rows[phase] * 2 * phase_trackers[phase] * 3;
        if (phase_records[phase] < 1 || phase_records[phase] > 16) fail($sformatf("phase %0d has %0d records", phase, phase_records[phase]));
      end
      if (2 * writes > MAX_CONFIG || RECORD_WORDS * records > MAX_RECORD_WORDS || beats > MAX_BEATS ||
          FRAME * packets > MAX_SPECTRUM_WORDS || tones > MAX_TONE_WORDS) begin
        fail($sformatf("case %s is larger than the bench's tables", name));
        phase_count = 0;
      end
      $display("case %s: %0d phases, %0d beats, %0d packets", name, phase_count, beats, packets);
    endtask

    static function logic [31:0] record_word(input int phase, input int record, input int word);
      return record_words[RECORD_WORDS * (phase_first_record[phase] + record) + word];
    endfunction

    static function int segment_length(input int phase, input int record);
      logic [31:0] length;
      length = record_word(phase, record, 0);
      return (length < 16) ? 16 : ((length > 32'h0100_0000) ? 32'h0100_0000 : int'(length));
    endfunction

    static function int segment_start(input int phase, input int record);
      int start;
      start = 0;
      for (int r = 0; r < record; r++) start += segment_length(phase, r);
      return start;
    endfunction

    static function int clamped_delay(input logic [31:0] word);
      int delay;
      delay = word[15:0];
      return (delay < 2) ? 2 : ((delay > 2047) ? 2047 : delay);
    endfunction

    // first beat whose delayed sample of this station is a real one
    static function int first_real_beat(input int phase, input int station);
      int start;
      int stop;
      int delay;
      for (int r = 0; r < phase_records[phase]; r++) begin
        start = segment_start(phase, r);
        stop = (r + 1 < phase_records[phase]) ? start + segment_length(phase, r) : MAX_BEATS;
        delay = clamped_delay(record_word(phase, r, 1 + 5 * station));
        if ((delay > start ? delay : start) < stop) return (delay > start) ? delay : start;
      end
      return MAX_BEATS;
    endfunction

    static function logic [31:0] phase_setting(input int phase, input logic [11:0] address, input logic [31:0] fallback);
      logic [31:0] value;
      value = fallback;
      for (int w = 0; w < phase_writes[phase]; w++) begin
        if (config_words[2 * (phase_first_write[phase] + w)][11:0] == address) value = config_words[2 * (phase_first_write[phase] + w) + 1];
      end
      return value;
    endfunction

    static function int phase_integ(input int phase);
      logic [31:0] value;
      value = phase_setting(phase, ADDR_INTEG_FRAMES, 32'd1);
      return (value[15:0] == 0) ? 1 : int'(value[15:0]);
    endfunction

    static function int phase_interval(input int phase);
      logic [31:0] value;
      value = phase_setting(phase, ADDR_TONE_INTERVAL, 32'h0001_0000);
      return (value[23:0] == 0) ? 1 : int'(value[23:0]);
    endfunction

    static function logic [31:0] tone_word(input int phase, input int row, input int station, input int tracker, input int part);
      return tone_words[phase_first_tone[phase] + ((row * 2 + station) * phase_trackers[phase] + tracker) * 3 + part];
    endfunction

    static function logic [11:0] tracker_address(input int station, input int tracker, input int word);
      return ADDR_TRACKERS + 12'(16 * (4 * station + tracker) + 4 * word);
    endfunction

    static task source_restart(input int phase, input int count);
      source_first = phase_first_beat[phase];
      source_count = count;
      source_next = 0;
      beats_accepted = 0;
      gap_left = 0;
    endtask

    // a full source keeps offering through a core reset and starts again at beat 0 once the reset has hit
    static task core_reset_full_source(input int cycles, input int count);
      tready_forbid_from = cycle + 6;
      fork
        core_reset(cycles);
        begin
          tick(5);
          source_next = 0;
          beats_accepted = 0;
          gap_left = 0;
          source_count = count;
        end
      join
    endtask

    static task axi_lock();
      while (axi_busy) @(posedge core_clk);
      axi_busy = 1'b1;
    endtask

    static task axi_unlock();
      axi_busy = 1'b0;
    endtask

    // done stays 0 when a control reset cut the transfer off
    static task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit done);
      int waited;
      done = 1'b0;
      response = 2'bxx;
      while (ctl_reset_held) @(posedge core_clk);
      cfg_awaddr = address;
      cfg_wdata = data;
      cfg_wstrb = strobe;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      open_presented = cycle;
      waited = 0;
      forever begin
        ctl_tick();
        if (axi_abort) return;
        if (cfg_awready === 1'b1 && cfg_wready === 1'b1) break;
        if (++waited > AXI_PATIENCE) begin
          fail($sformatf("write to %03x never accepted", address));
          cfg_awvalid = 1'b0;
          cfg_wvalid = 1'b0;
          return;
        end
      end
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b1;
      waited = 0;
      forever begin
        ctl_tick();
        if (axi_abort) return;
        if (cfg_bvalid === 1'b1) break;
        if (++waited > AXI_PATIENCE) begin
          fail($sformatf("write to %03x never answered", address));
          cfg_bready = 1'b0;
          return;
        end
      end
      response = cfg_bresp;
      cfg_bready = 1'b0;
      done = 1'b1;
    endtask

    static task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit done);
      int waited;
      done = 1'b0;
      data = 'x;
      response = 2'bxx;
      while (ctl_reset_held) @(posedge core_clk);
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      open_presented = cycle;
      waited = 0;
      forever begin
        ctl_tick();
        if (axi_abort) return;
        if (cfg_arready === 1'b1) break;
        if (++waited > AXI_PATIENCE) begin
          fail($sformatf("read of %03x never accepted", address));
          cfg_arvalid = 1'b0;
          return;
        end
      end
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b1;
      waited = 0;
      forever begin
        ctl_tick();
        if (axi_abort) return;
        if (cfg_rvalid === 1'b1) break;
        if (++waited > AXI_PATIENCE) begin
          fail($sformatf("read of %03x never answered", address));
          cfg_rready = 1'b0;
          return;
        end
      end
      data = cfg_rdata;
      response = cfg_rresp;
      cfg_rready = 1'b0;
      done = 1'b1;
    endtask

    static task write_word(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                              input logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit done;
      axi_lock();
      axi_write(address, data, strobe, response, done);
      axi_unlock();
      if (!done) fail($sformatf("write to %03x cut off", address));
      else if (response !== expected) fail($sformatf("write of %08x to %03x answered %b, expected %b", data, address, response, expected));
    endtask

    static task read_word(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit done;
      axi_lock();
      axi_read(address, data, response, done);
      axi_unlock();
      if (!done) fail($sformatf("read of %03x cut off", address));
      else if (response !== expected) fail($sformatf("read of %03x answered %b, expected %b", address, response, expected));
    endtask

    static task expect_word(input logic [11:0] address, input logic [31:0] expected, input string what,
                               input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      read_word(address, value);
      if ((value & mask) !== (expected & mask)) fail($sformatf("%s (%03x) reads %08x, expected %08x", what, address, value & mask, expected & mask));
    endtask

    // resets
    static task core_reset(input int cycles);
      tready_required_from = 0;
      core_rst_n = 1'b0;
      tick(cycles);
      core_rst_n = 1'b1;
    endtask

    // a control reset also resets the bench's own master, which drops its transfer
    static task ctl_reset(input int ctl_cycles);
      tready_required_from = 0;
      axi_abort = 1'b1;
      ctl_reset_held = 1'b1;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
      ctl_rst_n = 1'b0;
      tick(2 * ctl_cycles);
      ctl_rst_n = 1'b1;
      ctl_reset_held = 1'b0;
      axi_abort = 1'b0;
      axi_busy = 1'b0;
    endtask

    // settle after both resets, then learn the tracker count
    static task bench_start();
      logic [31:0] value;
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", random_state) && random_state == 0) random_state = 1;
      core_rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      step = "power-on reset";
      tick(16);
      core_rst_n = 1'b1;
      ctl_rst_n = 1'b1;
      tick(12);
      checks_on = 1'b1;
      sink_on = 1'b1;
      read_word(ADDR_CONFIG, value);
      tracker_count = value[3:0];
      if (value !== {24'd0, value[7:4], value[3:0]} || tracker_count < 2 || tracker_count > 4) begin
        fail($sformatf("CONFIG reads %08x", value));
        if (tracker_count < 1 || tracker_count > 4) tracker_count = 1;
      end
      revision = value[7:4];
      case (revision)
        BASE: begin
          revision_name = "base";
          case_root = "tests/cases/";
        end
        ROUND: begin
          revision_name = "round";
          case_root = "tests/cases/round/";
        end
        STEP2: begin
          revision_name = "step2";
          case_root = "tests/cases/step2/";
        end
        STEP2M: begin
          revision_name = "step2m";
          case_root = "tests/cases/step2m/";
        end
        default: begin
          fail($sformatf("CONFIG reads %08x, revision %0d is none of base, round, step2 and step2m", value, value[7:4]));
          finish_run();
        end
      endcase
      $display("revision %s, %0d trackers per station", revision_name, tracker_count);
    endtask

    static task wait_idle();
      logic [31:0] status;
      for (int polls = 0; ; polls++) begin
        read_word(ADDR_STATUS, status);
        if (status[1:0] == 2'b00) break;
        if (polls == 400) begin
          fail($sformatf("the core did not return to idle, STATUS %08x", status));
          break;
        end
        ctl_tick(8);
      end
    endtask

    static task configure(input int phase);
      for (int w = 0; w < phase_writes[phase]; w++) begin
        write_word(config_words[2 * (phase_first_write[phase] + w)][11:0], config_words[2 * (phase_first_write[phase] + w) + 1]);
      end
    endtask

    static task counters_snapshot();
      read_word(ADDR_SPEC_COUNT, spec_count_before);
      read_word(ADDR_DISCARD_COUNT, discard_count_before);
      read_word(ADDR_OVERRUN_COUNT, overrun_count_before);
    endtask

    static task phase_setup(input int phase);
      step = $sformatf("phase %0d set-up", phase);
      wait_idle();
      write_word(ADDR_STATUS, STICKY | CLAMP_BITS);
      configure(phase);
      counters_snapshot();
      overruns_expected = 0;
    endtask

    static task begin_run();
      logic [31:0] status;
      logic [31:0] queue_state;
      tready_forbid_from = cycle;
      write_word(ADDR_CTRL, 32'h1);
      for (int polls = 0; polls < 20; polls++) begin
        read_word(ADDR_STATUS, status);
        if (status[RUNNING]) break;
      end
      if (status[RUNNING] !== 1'b1 || status[WAIT_MODEL] !== 1'b1 || status[FLUSHING] !== 1'b0) begin
        fail($sformatf("after RUN the STATUS reads %08x, expected RUNNING and WAIT_MODEL", status));
      end
      read_word(ADDR_QUEUE, queue_state);
      if (queue_state[20:16] != 0 || queue_state[3:0] != queue_state[11:8]) fail($sformatf("QUEUE reads %08x after a start, expected an empty queue", queue_state));
      run_tail = queue_state[11:8];
    endtask

    // record r of a run goes into the queue slot r places after TAIL
    static task write_record(input int phase, input int r);
      logic [3:0] slot;
      slot = run_tail + 4'(r);
      for (int w = 0; w < RECORD_WORDS; w++) write_word(ADDR_MODEL + 12'(64 * slot + 4 * w), record_word(phase, r, w));
    endtask

    // response is the cycle of the push's write response
    static task push_record(input int r, output longint response);
      logic [31:0] queue_state;
      logic [3:0]  slot;
      logic [4:0]  count;
      slot = run_tail + 4'(r);
      if (r == 0) tready_forbid_from = 0;
      write_word(ADDR_CTRL, 32'h3);
      response = cycle;
      if (r == 0) tready_required_from = cycle + 64;
      read_word(ADDR_QUEUE, queue_state);
      count = queue_state[20:16];
      if (queue_state[11:8] != 4'(slot + 1)) fail($sformatf("QUEUE reads %08x after push %0d, expected TAIL %0d", queue_state, r, 4'(slot + 1)));
      if (count > 16 || 4'(count) != 4'(queue_state[11:8] - queue_state[3:0]) || count > r + 1) fail($sformatf("QUEUE reads %08x after push %0d", queue_state, r));
    endtask

    // write each record into its slot and push it; beats wait until the next record is in
    static task push_records(input int phase);
      longint response;
      for (int r = 0; r < phase_records[phase]; r++) begin
        write_record(phase, r);
        push_record(r, response);
        source_gate = (r + 1 < phase_records[phase]) ? segment_start(phase, r + 1) - 40 : MAX_BEATS;
      end
    endtask

    static task phase_start(input int phase, input int beats);
      step = $sformatf("phase %0d start", phase);
      source_gate = 0;
      source_restart(phase, beats);
      source_on = 1'b1;
      begin_run();
      sink_restart(phase_first_packet[phase], phase_packets[phase]);
      push_records(phase);
      step = $sformatf("phase %0d stream", phase);
    endtask

    static task wait_beats(input int beats);
      while (beats_accepted < beats) tick();
    endtask

    static task stop_run();
      tready_required_from = 0;
      write_word(ADDR_CTRL, 32'h0);
      tready_forbid_from = cycle + 16;
    endtask

    static task wait_packets(input int count);
      for (int waited = 0; packets_received < count && waited < 4000; waited++) tick();
      if (packets_received < count) fail($sformatf("%0d packets arrived, expected %0d", packets_received, count));
      tick(700);
    endtask

    static task check_tone_results(input int phase, input int beats);
      logic [31:0] value_i;
      logic [31:0] value_q;
      logic [31:0] sequence_number;
      int interval;
      int first;
      int completed;
      interval = phase_interval(phase);
      for (int station = 0; station < 2; station++) begin
        first = first_real_beat(phase, station);
        completed = (beats > first) ? (beats - first) / interval : 0;
        if (completed > phase_rows[phase]) begin
          fail($sformatf("station %0d completed %0d intervals, the case has %0d rows", station, completed, phase_rows[phase]));
          completed = 0;
        end
        for (int tracker = 0; tracker < 4; tracker++) begin
          if (tracker >= tracker_count) begin
            expect_word(tracker_address(station, tracker, 0), 32'h0, "FREQ of an absent tracker");
            expect_word(tracker_address(station, tracker, 1), 32'h0, "RES_I of an absent tracker");
            expect_word(tracker_address(station, tracker, 2), 32'h0, "RES_Q of an absent tracker");
            expect_word(tracker_address(station, tracker, 3), 32'h0, "RES_SEQ of an absent tracker");
          end else if (completed > 0) begin
            read_word(tracker_address(station, tracker, 1), value_i);
            read_word(tracker_address(station, tracker, 2), value_q);
            read_word(tracker_address(station, tracker, 3), sequence_number);
            if (tone_word(phase, completed - 1, station, tracker, 2) != completed) begin
              fail($sformatf("the case's tone row %0d of tracker %0d/%0d has SEQ %0d", completed - 1, station, tracker,
                             tone_word(phase, completed - 1, station, tracker, 2)));
            end
            if (sequence_number !== completed || value_i !== tone_word(phase, completed - 1, station, tracker, 0) ||
                value_q !== tone_word(phase, completed - 1, station, tracker, 1)) begin
              fail($sformatf("tracker %0d of station %0d: I %08x Q %08x SEQ %0d, expected %08x %08x %0d", tracker, station,
                             value_i, value_q, sequence_number, tone_word(phase, completed - 1, station, tracker, 0),
                             tone_word(phase, completed - 1, station, tracker, 1), completed));
            end
          end
        end
      end
    endtask

    // whole: every beat of the phase was played and the case's own status and counts apply
    static task phase_finish(input int phase, input int beats, input bit whole);
      logic [31:0] status;
      logic [31:0] queue_state;
      logic [31:0] expected_status;
      int frames;
      int packets;
      int discarded;
      int integ;
      step = $sformatf("phase %0d stop", phase);
      stop_run();
      wait_idle();
      integ = phase_integ(phase);
      frames = whole ? phase_frames[phase] : beats / FRAME;
      packets = whole ? phase_packets[phase] : frames / integ;
      discarded = whole ? phase_discarded[phase] : ((frames % integ) != 0);
      wait_packets(packets - overruns_expected);
      step = $sformatf("phase %0d checks", phase);
      if (packets_received != packets - overruns_expected) begin
        fail($sformatf("%0d packets arrived, expected %0d", packets_received, packets - overruns_expected));
      end
      read_word(ADDR_STATUS, status);
      expected_status = whole ? phase_status[phase] : (status & 32'h0000_1C30);
      expected_status[OVERRUN] = overruns_expected > 0;
      expected_status[DISCARD] = discarded != 0;
      expected_status &= ~status_cleared;
      status_cleared = '0;
      // WAIT_MODEL is defined only between a start and the first record, so it is not judged in idle
      if ((status & 32'h0000_1EFF) !== expected_status) fail($sformatf("STATUS reads %08x, expected %08x", status, expected_status));
      if (!saturating() && (status & OVF_BITS) != 0) fail($sformatf("STATUS reads %08x, an OVF bit in revision %s", status, revision_name));
      last_status = status;
      if (irq_enable_shadow != '0) expect_irq(status);
      clear_sticky_bits(status);
      if (irq_enable_shadow != '0) expect_irq(32'h0);
      expect_word(ADDR_FRAME_COUNT, frames, "FRAME_COUNT");
      expect_word(ADDR_SPEC_COUNT, spec_count_before + packets_received, "SPEC_COUNT");
      expect_word(ADDR_DISCARD_COUNT, discard_count_before + discarded, "DISCARD_COUNT");
      expect_word(ADDR_OVERRUN_COUNT, overrun_count_before + overruns_expected, "OVERRUN_COUNT");
      read_word(ADDR_QUEUE, queue_state);
      if (queue_state[11:8] != 4'(run_tail + phase_records[phase])) fail($sformatf("QUEUE reads %08x at the end, TAIL should be %0d", queue_state, 4'(run_tail + phase_records[phase])));
      if (whole && queue_state[20:16] != 0) fail($sformatf("QUEUE reads %08x at the end, every record should be taken", queue_state));
      check_tone_results(phase, beats);
      if (failed_packets > 0) fail($sformatf("%0d packets differ from the model", failed_packets));
      failed_packets = 0;
    endtask

    static function bit saturating();
      return revision == STEP2 || revision == STEP2M;
    endfunction

    // DELAY_CLAMP and DELAY_CLAMP_B after clamps of the given stations
    static function logic [31:0] clamp_bits(input bit clamp_a, input bit clamp_b);
      if (revision == STEP2M) return (clamp_a ? 32'h1 << DELAY_CLAMP : 32'h0) | (clamp_b ? 32'h1 << DELAY_CLAMP_B : 32'h0);
      return (clamp_a || clamp_b) ? 32'h1 << DELAY_CLAMP : 32'h0;
    endfunction

    // IRQ_ENABLE[5] also enables DELAY_CLAMP_B in step2m
    static function bit irq_expected(input logic [31:0] status);
      return |(status & irq_enable_shadow) || revision == STEP2M && status[DELAY_CLAMP_B] && irq_enable_shadow[DELAY_CLAMP];
    endfunction

    static task expect_irq(input logic [31:0] status);
      ctl_tick(3);
      if (cfg_irq !== irq_expected(status)) begin
        fail($sformatf("cfg_irq is %b with STATUS %08x and IRQ_ENABLE %08x", cfg_irq, status, irq_enable_shadow));
      end
    endtask

    // each sticky bit that is set clears alone, and the others stay
    static task clear_sticky_bits(input logic [31:0] status);
      logic [31:0] left;
      logic [31:0] after;
      left = status & (STICKY | CLAMP_BITS) & ~(32'h1 << WAIT_MODEL);
      for (int b = OVERRUN; b <= DELAY_CLAMP_B; b++) begin
        if (left[b]) begin
          write_word(ADDR_STATUS, 32'h1 << b);
          left[b] = 1'b0;
          read_word(ADDR_STATUS, after);
          if ((after & (STICKY | CLAMP_BITS) & ~(32'h1 << WAIT_MODEL)) !== left) begin
            fail($sformatf("STATUS reads %08x after a write of 1 to bit %0d, expected sticky bits %08x", after, b, left));
          end
        end
      end
    endtask

    static task run_phase(input int phase, input int beat_limit = -1);
      int beats;
      beats = (beat_limit < 0) ? phase_beats[phase] : beat_limit;
      phase_setup(phase);
      phase_start(phase, beats);
      case (hook)
        HOOK_TONES: tone_reads(phase, beats);
        HOOK_SET_WINS: set_wins_sweep();
        HOOK_BIAS: bias_reads(phase, beats);
        HOOK_CLAMP_B: clamp_b_reads(phase);
        HOOK_OVF_SWEEP: overflow_clear_sweep(phase);
        default: ;
      endcase
      wait_beats(beats);
      source_on = 1'b0;
      phase_finish(phase, beats, beat_limit < 0);
    endtask

    // in each interval one tracker is read while its buffer swaps, then every tracker is read
    static task tone_reads(input int phase, input int beats);
      int interval;
      int first [2];
      int station;
      int tracker;
      int last_beat;
      int later_beat;
      int offset;
      int parity;
      int checked;
      longint base;
      logic [31:0] value_i;
      logic [31:0] value_q;
      logic [31:0] sequence_number;
      logic [31:0] value_q_again;
      interval = phase_interval(phase);
      first[0] = first_real_beat(phase, 0);
      first[1] = first_real_beat(phase, 1);
      crossings_old[0] = 0;
      crossings_old[1] = 0;
      crossings_new[0] = 0;
      crossings_new[1] = 0;
      checked = 0;
      for (int index = 1; index < MAX_INTERVALS; index++) begin
        station = index % 2;
        tracker = (index / 2 + index / 32) % tracker_count;
        last_beat = first[station] + index * interval - 1;
        later_beat = (first[0] > first[1] ? first[0] : first[1]) + index * interval - 1;
        if (later_beat + 2 >= beats || index > phase_rows[phase]) break;

        // the swap follows the interval's last beat by a few cycles; the read of RES_I sweeps across it
        while (beats_accepted <= last_beat - 2) tick();
        base = accept_cycle[last_beat - 2] + 2 * (source_spacing + 2);
        offset = -10 + 2 * ((index / 2) % 16);
        while (cycle < base + offset) tick();
        parity = int'(accept_cycle[last_beat - 2] % 2);
        read_word(tracker_address(station, tracker, 1), value_i);
        read_word(tracker_address(station, tracker, 2), value_q);
        read_word(tracker_address(station, tracker, 3), sequence_number);
        read_word(tracker_address(station, tracker, 2), value_q_again);
        if (value_q_again !== value_q) fail($sformatf("RES_Q of tracker %0d/%0d changed without a RES_I read", station, tracker));
        if (sequence_number == index) crossings_new[parity]++;
        else if (sequence_number == index - 1) crossings_old[parity]++;
        else fail($sformatf("tracker %0d/%0d read SEQ %0d around the end of interval %0d", station, tracker, sequence_number, index));
        check_tone(phase, station, tracker, value_i, value_q, sequence_number);

        // every tracker once both stations have finished the interval
        while (beats_accepted <= later_beat + 2) tick();
        tick(24);
        for (int s = 0; s < 2; s++) begin
          for (int t = 0; t < tracker_count; t++) begin
            read_word(tracker_address(s, t, 1), value_i);
            read_word(tracker_address(s, t, 2), value_q);
            read_word(tracker_address(s, t, 3), sequence_number);
            if (sequence_number != index) fail($sformatf("tracker %0d/%0d read SEQ %0d after interval %0d", s, t, sequence_number, index));
            check_tone(phase, s, t, value_i, value_q, sequence_number);
          end
        end
        checked = index;
      end
      $display("tone results checked for intervals 1 to %0d; reads across a swap: even beats %0d old %0d new, odd beats %0d old %0d new",
               checked, crossings_old[0], crossings_new[0], crossings_old[1], crossings_new[1]);
      if (checked < 2) fail("too few tone intervals were checked");
      for (int p = 0; p < 2; p++) begin
        if (crossings_old[p] == 0 || crossings_new[p] == 0) fail($sformatf("the reads did not straddle a swap on beat parity %0d", p));
      end
    endtask

    static function void check_tone(input int phase, input int station, input int tracker, input logic [31:0] value_i,
                                    input logic [31:0] value_q, input logic [31:0] sequence_number);
      if (sequence_number == 0) begin
        if (value_i !== 32'h0 || value_q !== 32'h0) fail($sformatf("tracker %0d/%0d SEQ 0 with I %08x Q %08x", station, tracker, value_i, value_q));
        return;
      end
      if (sequence_number > phase_rows[phase]) return;
      if (value_i !== tone_word(phase, sequence_number - 1, station, tracker, 0) ||
          value_q !== tone_word(phase, sequence_number - 1, station, tracker, 1)) begin
        fail($sformatf("tracker %0d/%0d SEQ %0d: I %08x Q %08x, expected %08x %08x", station, tracker, sequence_number, value_i, value_q,
                       tone_word(phase, sequence_number - 1, station, tracker, 0), tone_word(phase, sequence_number - 1, station, tracker, 1)));
      end
    endfunction

    // every tracker after each interval. Tracker 0 has FREQ 0, so its result has the mean phase of the rotated tone
    // of the segment that holds the interval.
    static task bias_reads(input int phase, input int beats);
      int interval;
      int later_first;
      int later_beat;
      int mismatches;
      int late;
      int straddles;
      int first_beat;
      int segment;
      real error;
      logic [31:0] value_i;
      logic [31:0] value_q;
      logic [31:0] sequence_number;
      interval = phase_interval(phase);
      later_first = (first_real_beat(phase, 0) > first_real_beat(phase, 1)) ? first_real_beat(phase, 0) : first_real_beat(phase, 1);
      mismatches = 0;
      late = 0;
      straddles = 0;
      for (int r = 0; r < BIAS_SEGMENTS_MAX; r++) begin
        for (int s = 0; s < 2; s++) begin
          bias_sum[r][s] = 0.0;
          bias_magnitude[r][s] = 0.0;
          bias_count[r][s] = 0;
        end
      end
      for (int index = 1; index <= phase_rows[phase]; index++) begin
        later_beat = later_first + index * interval - 1;
        if (later_beat + 2 >= beats) break;
        while (beats_accepted <= later_beat + 2) tick();
        tick(24);
        for (int s = 0; s < 2; s++) begin
          for (int t = 0; t < tracker_count; t++) begin
            read_word(tracker_address(s, t, 1), value_i);
            read_word(tracker_address(s, t, 2), value_q);
            read_word(tracker_address(s, t, 3), sequence_number);
            if (sequence_number != index) begin
              if (late++ == 0) fail($sformatf("tracker %0d/%0d read SEQ %0d after interval %0d", s, t, sequence_number, index));
              continue;
            end
            if (value_i !== tone_word(phase, index - 1, s, t, 0) || value_q !== tone_word(phase, index - 1, s, t, 1)) begin
              if (mismatches++ == 0) begin
                fail($sformatf("tracker %0d/%0d SEQ %0d: I %08x Q %08x, expected %08x %08x", s, t, index, value_i, value_q,
                               tone_word(phase, index - 1, s, t, 0), tone_word(phase, index - 1, s, t, 1)));
              end
            end
            if (t != 0) continue;

            // the segment whose tone the interval holds
            first_beat = first_real_beat(phase, s) + (index - 1) * interval;
            segment = 0;
            for (int r = 1; r < phase_records[phase]; r++) begin
              if (segment_start(phase, r) <= first_beat) segment = r;
            end
            if (segment + 1 < phase_records[phase] && first_beat + interval > segment_start(phase, segment + 1)) begin
              if (straddles++ == 0) fail($sformatf("interval %0d of station %0d spans a segment switch of the bias case", index, s));
              continue;
            end
            error = $atan2(real'($signed(value_q)), real'($signed(value_i))) / TWO_PI - real'(bias_truth[segment][s]) / 4294967296.0;
            error -= $floor(error + 0.5);
            bias_sum[segment][s] += error;
            bias_magnitude[segment][s] += $sqrt(real'($signed(value_i)) ** 2 + real'($signed(value_q)) ** 2);
            bias_count[segment][s]++;
          end
        end
      end
      if (mismatches > 1) fail($sformatf("%0d tone results differ from the model", mismatches));
      if (late > 1) fail($sformatf("%0d tone reads found another interval than the one just completed", late));
    endtask

    // a sticky bit set and cleared in one cycle: the release of a packet's last beat sweeps across the clear
    static task set_wins_sweep();
      logic [31:0] status;
      longint start;
      int outcome [9];
      int zeros;
      int ones;
      bit rising;
      write_word(ADDR_IRQ_ENABLE, 32'h1 << SPEC_DONE);
      for (int point = 0; point < 9; point++) begin
        hold_armed = 1'b1;
        hold_release = NEVER;
        while (!(packet_beat == FRAME - 1 && spec_tvalid === 1'b1) && beats_accepted < source_count) tick();
        if (beats_accepted >= source_count) begin
          fail("the sweep ran out of packets");
          break;
        end
        write_word(ADDR_STATUS, 32'h1 << SPEC_DONE);
        read_word(ADDR_STATUS, status);
        if (status[SPEC_DONE] !== 1'b0) fail("SPEC_DONE set while the last beat of a packet still waits");
        ctl_tick();
        start = cycle;
        hold_release = start + 1 + point;
        write_word(ADDR_STATUS, 32'h1 << SPEC_DONE);
        while (cycle < start + 16) tick();
        hold_armed = 1'b0;
        read_word(ADDR_STATUS, status);
        outcome[point] = status[SPEC_DONE];
        ctl_tick(3);
        if (cfg_irq !== status[SPEC_DONE]) fail($sformatf("cfg_irq is %b with SPEC_DONE %b enabled", cfg_irq, status[SPEC_DONE]));
      end
      hold_armed = 1'b0;
      write_word(ADDR_IRQ_ENABLE, 32'h0);
      zeros = 0;
      ones = 0;
      rising = 1'b0;
      for (int point = 0; point < 9; point++) begin
        if (outcome[point] == 1) ones++;
        else begin
          zeros++;
          if (ones > 0) rising = 1'b1;
        end
      end
      $display("SPEC_DONE after its clear, last beat taken 1 to 9 cycles after the clear was presented: %0d%0d%0d%0d%0d%0d%0d%0d%0d",
               outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7], outcome[8]);
      if (rising) fail("SPEC_DONE lost a set that came after one that was kept");
      if (zeros == 0 || ones == 0) fail("the sweep did not straddle the clear");
    endtask

    static function bit delay_clamped(input int phase, input int record, input int station);
      logic [31:0] word;
      word = record_word(phase, record, 1 + 5 * station);
      return clamped_delay(word) != int'(word[15:0]);
    endfunction

    // DELAY_CLAMP is set when a record becomes active, so a clear while a record without a clamp is active leaves
    // the next record's clamp as the only source of the bit
    static task clamp_b_reads(input int phase);
      logic [31:0] status;
      int record;
      int start;
      record = -1;
      for (int r = 1; r < phase_records[phase]; r++) begin
        if (delay_clamped(phase, r, 1) && !delay_clamped(phase, r, 0) && !delay_clamped(phase, r - 1, 0) &&
            !delay_clamped(phase, r - 1, 1)) record = r;
      end
      if (record < 0) begin
        fail("no record clamps station B alone after a record that clamps neither station");
        return;
      end
      start = segment_start(phase, record);
      while (beats_accepted < segment_start(phase, record - 1) + 64) tick();
      write_word(ADDR_STATUS, CLAMP_BITS);
      read_word(ADDR_STATUS, status);
      if (beats_accepted + 16 > start) fail($sformatf("DELAY_CLAMP was cleared only %0d beats before record %0d", start - beats_accepted, record));
      if ((status & CLAMP_BITS) !== 32'h0) fail($sformatf("STATUS reads %08x after a clear of both clamp bits, with no clamped record active", status));
      while (beats_accepted < start + 32) tick();
      read_word(ADDR_STATUS, status);
      $display("DELAY_CLAMP %b DELAY_CLAMP_B %b after record %0d, which clamps the delay of station B alone, revision %s",
               status[DELAY_CLAMP], status[DELAY_CLAMP_B], record, revision_name);
      if ((status & CLAMP_BITS) !== clamp_bits(1'b0, 1'b1)) begin
        fail($sformatf("STATUS reads %08x after record %0d clamped the delay of station B alone, expected clamp bits %08x", status, record,
                       clamp_bits(1'b0, 1'b1)));
      end

      // in step2m the case's own DELAY_CLAMP, from station A's earlier clamps, is gone with this clear
      status_cleared = CLAMP_BITS & ~clamp_bits(1'b0, 1'b1);
    endtask

    // Each integration of the phase has two frames and clamps one add, and a clear of OVF0 is swept across the
    // add of the integrations in bank 0, one position each. The add follows the beats by a fixed number of core
    // cycles, and cfg_irq follows OVF0 by the same delay when it sets as when it clears (IRQ_ENABLE holds OVF0
    // alone). Two integrations without a clear, their beats one cycle apart, therefore give the add's edge, and the
    // clear ahead of each integration gives the delay of a STATUS write. The control clock leaves one edge open, so
    // a clear at position d acts at the edge d or d - 1 after the set of OVF0. A clear at d <= 0 must leave the bit
    // set (at d = 0 it may meet the set), one at d >= 2 must leave it clear, and d = 1 may give either.
    static task overflow_clear_sweep(input int phase);
      logic [31:0] status;
      int grid;
      int base;
      int anchor;
      int rise [2];
      int rise_parity [2];
      int lead;
      int clear_lag;
      int position;
      int offset;
      longint anchor_cycle;
      longint write_cycle;
      bit was_high;
      bit bad;
      string outcomes;
      write_word(ADDR_IRQ_ENABLE, 32'h1 << OVF0);
      ctl_tick();
      grid = int'(cycle % 2);
      lead = 0;
      clear_lag = -1;
      for (int point = 0; point < 2 + SWEEP_POINTS; point++) begin
        base = 4 * FRAME * point;
        anchor = base + 3 * FRAME / 2;
        position = SWEEP_FIRST + point - 2;
        if (anchor + 2 * FRAME > phase_beats[phase]) begin
          fail($sformatf("the phase has too few beats for sweep point %0d", point));
          break;
        end

        // OVF0 cleared well away from any add
        while (beats_accepted <= base + 64) tick();
        ctl_tick();
        write_cycle = cycle;
        was_high = cfg_irq === 1'b1;
        write_word(ADDR_STATUS, 32'h1 << OVF0);
        read_word(ADDR_STATUS, status);
        if (status[OVF0] !== 1'b0) fail($sformatf("STATUS reads %08x after a clear of OVF0 between its adds", status));
        ctl_tick(4);
        if (was_high) begin
          if (irq_fell <= write_cycle) fail("cfg_irq did not fall after the clear of OVF0");
          else if (clear_lag < 0) clear_lag = int'(irq_fell - write_cycle);
          else if (clear_lag != int'(irq_fell - write_cycle)) fail($sformatf("cfg_irq fell %0d cycles after a clear of OVF0, earlier %0d", irq_fell - write_cycle, clear_lag));
        end

        // a gap of one cycle moves the anchor beat onto the parity that the point needs
        offset = saturating() ? position + lead - clear_lag : 300 + position;
        if (point == 1 || point >= 2 && int'((accept_cycle[beats_accepted - 1] + offset) % 2) != grid) begin
          if (beats_accepted >= base + 200) fail("the sweep fell behind the beats");
          source_gap_one = base + 200;
        end
        while (beats_accepted <= anchor) tick();
        source_gap_one = -1;
        anchor_cycle = accept_cycle[anchor];

        if (point < 2) begin
          // calibration: the set of OVF0 seen on cfg_irq
          while (cycle < anchor_cycle + 4 * FRAME && !(irq_rose > anchor_cycle)) tick();
          read_word(ADDR_STATUS, status);
          rise[point] = (irq_rose > anchor_cycle) ? int'(irq_rose - anchor_cycle) : -1;
          rise_parity[point] = int'(anchor_cycle % 2);
          if (!saturating()) begin
            if (status[OVF0] !== 1'b0 || rise[point] >= 0) fail($sformatf("STATUS reads %08x, OVF0 in revision %s", status, revision_name));
          end else if (status[OVF0] !== 1'b1 || rise[point] < 0) begin
            fail($sformatf("STATUS reads %08x, cfg_irq %0s, after the clamped add of integration %0d", status,
                           (rise[point] < 0) ? "low" : "high", 2 * point));
          end
          if (point == 1 && saturating()) begin
            if (rise_parity[0] == rise_parity[1]) fail("the calibration beats were not moved by one cycle");
            if (rise[0] - rise[1] != 1 && rise[1] - rise[0] != 1) fail($sformatf("OVF0 set %0d and %0d cycles after the anchor beat, not one cycle apart", rise[0], rise[1]));
            if (clear_lag < 0) fail("no clear of OVF0 was seen on cfg_irq");
            lead = (rise[0] < rise[1]) ? rise[0] : rise[1];
            $display("OVF0 sweep: cfg_irq rises %0d or %0d cycles after the anchor beat, falls %0d cycles after a STATUS write", rise[0], rise[1], clear_lag);
          end
          continue;
        end

        // the clear at its position, then OVF0 once the add is over
        if (anchor_cycle + offset <= cycle) begin
          fail($sformatf("sweep point %0d would need a write %0d cycles after the anchor beat", point, offset));
          continue;
        end
        while (cycle < anchor_cycle + offset) tick();
        if (int'(cycle % 2) != grid) fail("a sweep write does not start on a control edge");
        write_word(ADDR_STATUS, 32'h1 << OVF0);
        while (cycle < anchor_cycle + lead + 40) tick();
        read_word(ADDR_STATUS, status);
        sweep_outcome[point - 2] = status[OVF0];
      end

      write_word(ADDR_IRQ_ENABLE, OVF_BITS);
      outcomes = "";
      bad = 1'b0;
      for (int i = 0; i < SWEEP_POINTS; i++) begin
        position = SWEEP_FIRST + i;
        outcomes = {outcomes, $sformatf(" %0d:%0d", position, sweep_outcome[i])};
        if (!saturating()) bad |= sweep_outcome[i] != 0;
        else if (position <= 0) bad |= sweep_outcome[i] != 1;
        else if (position >= 2) bad |= sweep_outcome[i] != 0;
      end
      $display("OVF0 after a clear at position d of the clamped add, revision %s (d: OVF0):%s", revision_name, outcomes);
      if (bad) fail($sformatf("OVF0 after its clear at positions %0d to %0d:%s, expected 1 up to 0 and 0 from 2 on", SWEEP_FIRST,
                              SWEEP_FIRST + SWEEP_POINTS - 1, saturating() ? outcomes : {outcomes, " (0 everywhere outside step2 and step2m)"}));
    endtask

    static task push_clamp_record(input int phase, input int model, input int index, input bit clamp_a, input bit clamp_b,
                                  input int length);
      logic [3:0]  slot;
      logic [31:0] word;
      slot = run_tail + 4'(index);
      for (int w = 0; w < RECORD_WORDS; w++) begin
        word = record_word(phase, model, w);
        if (w == 0) word = length;
        if (w == 1 && clamp_a) word[15:0] = 16'hFFFF;
        if (w == 6 && clamp_b) word[15:0] = 16'h0000;
        write_word(ADDR_MODEL + 12'(64 * slot + 4 * w), word);
      end
      if (index == 0) tready_forbid_from = 0;
      write_word(ADDR_CTRL, 32'h3);
      if (index == 0) tready_required_from = cycle + 64;
    endtask

    // A run of the bench's own records, copies of a record of the case that clamps neither station with new lengths
    // and delays. Each clamp follows a plain record, during which the source is held and both clamp bits are
    // cleared. The first 16 clamps carry the sweeps of a clear of DELAY_CLAMP across clamps of station A and of a
    // clear of DELAY_CLAMP_B across clamps of station B, by the method of the OVF0 sweep. IRQ_ENABLE holds bit 5
    // alone, two clamps whose beats are one cycle apart give the edge of the set on cfg_irq, and the clears ahead of
    // the clamps give the delay of a STATUS write. The last three clamp both stations, A alone and B alone, with
    // IRQ_ENABLE clear at bit 5.
    static task clamp_cases(input int phase);
      logic [31:0] status;
      logic [31:0] expected;
      logic [31:0] swept;
      logic [31:0] judged;
      int model;
      int pushed;
      int hold;
      int next_hold;
      int grid;
      int sweep;
      int point;
      int position;
      int lead;
      int clear_lag;
      int release_lag;
      int offset;
      int rise [2];
      int outcome [2][SWEEP_POINTS];
      bit clamp_a;
      bit clamp_b;
      bit set;
      bit was_high;
      bit bad;
      longint write_cycle;
      longint release_cycle;
      longint anchor_cycle;
      string outcomes;
      string stations;
      string bit_name;
      model = -1;
      for (int r = 0; r < phase_records[phase] && model < 0; r++) begin
        if (!delay_clamped(phase, r, 0) && !delay_clamped(phase, r, 1)) model = r;
      end
      if (model < 0) begin
        fail("the case has no record that clamps neither station");
        return;
      end

      phase_setup(phase);
      step = "clamp cases";
      write_word(ADDR_IRQ_ENABLE, 32'h1 << DELAY_CLAMP);
      source_gate = 0;
      source_restart(phase, phase_beats[phase]);
      source_on = 1'b1;
      sink_on = 1'b0;
      begin_run();
      push_clamp_record(phase, model, 0, 1'b0, 1'b0, PLAIN_LENGTH);
      pushed = 1;
      hold = PLAIN_LENGTH - CLAMP_LEAD;
      ctl_tick();
      grid = int'(cycle % 2);
      release_lag = -1;
      lead = 0;
      clear_lag = -1;
      offset = 0;

      for (int index = 0; index < 2 * (2 + SWEEP_POINTS) + 3; index++) begin
        sweep = index / (2 + SWEEP_POINTS);
        point = index % (2 + SWEEP_POINTS);
        position = SWEEP_FIRST + point - 2;
        if (sweep < 2) begin
          clamp_a = sweep == 0;
          clamp_b = sweep == 1;
          swept = 32'h1 << ((sweep == 0) ? DELAY_CLAMP : DELAY_CLAMP_B);
          if (point == 0) begin
            lead = 0;
            clear_lag = -1;
          end
        end else begin
          clamp_a = point != 2;
          clamp_b = point != 1;
          swept = '0;
          if (point == 0) write_word(ADDR_IRQ_ENABLE, OVF_BITS | (32'h1 << PUSH_FULL));
        end
        judged = (sweep < 2 && point >= 2) ? swept : 32'h0;
        if (clamp_a && clamp_b) stations = "stations A and B";
        else if (clamp_a) stations = "station A";
        else stations = "station B";
        push_clamp_record(phase, model, pushed, clamp_a, clamp_b, CLAMP_LENGTH);
        push_clamp_record(phase, model, pushed + 1, 1'b0, 1'b0, PLAIN_LENGTH);
        pushed += 2;
        next_hold = hold + CLAMP_LENGTH + PLAIN_LENGTH;

        // both bits cleared while the plain record is active
        source_gate = hold;
        while (beats_accepted < hold) tick();
        ctl_tick();
        write_cycle = cycle;
        was_high = cfg_irq === 1'b1;
        write_word(ADDR_STATUS, CLAMP_BITS);
        read_word(ADDR_STATUS, status);
        if ((status & CLAMP_BITS) !== 32'h0) fail($sformatf("STATUS reads %08x after a clear of both clamp bits, with no clamped record active", status));
        ctl_tick(4);
        if (was_high) begin
          if (irq_fell <= write_cycle) fail("cfg_irq did not fall after a clear of the clamp bits");
          else if (clear_lag < 0) clear_lag = int'(irq_fell - write_cycle);
          else if (clear_lag != int'(irq_fell - write_cycle)) fail($sformatf("cfg_irq fell %0d cycles after a clear of the clamp bits, earlier %0d", irq_fell - write_cycle, clear_lag));
        end
        if (cfg_irq !== 1'b0) fail("cfg_irq high with both clamp bits clear");

        // the source let go on the cycle parity that the sweep point needs
        if (sweep < 2 && point >= 2) offset = lead + position - clear_lag;
        ctl_tick();
        if (sweep < 2 && (point == 1 || point >= 2 && ((release_lag + offset) & 1) != 0)) tick();
        release_cycle = cycle;
        source_gate = next_hold;
        while (beats_accepted <= hold) tick();
        anchor_cycle = accept_cycle[hold];
        if (release_lag < 0) release_lag = int'(anchor_cycle - release_cycle);
        else if (release_lag != int'(anchor_cycle - release_cycle)) fail($sformatf("the source took its first beat %0d cycles after it was let go, earlier %0d", anchor_cycle - release_cycle, release_lag));

        if (sweep < 2 && point < 2) begin
          // calibration: the set seen on cfg_irq
          while (cycle < anchor_cycle + 200 && !(irq_rose > anchor_cycle)) tick();
          rise[point] = (irq_rose > anchor_cycle) ? int'(irq_rose - anchor_cycle) : -1;
          if (rise[point] < 0) fail($sformatf("cfg_irq stayed low after a clamp of station %s with IRQ_ENABLE[5] set", (sweep == 0) ? "A" : "B"));
          if (point == 1) begin
            if (rise[0] - rise[1] != 1 && rise[1] - rise[0] != 1) fail($sformatf("the clamp set its bit %0d and %0d cycles after the anchor beat, not one cycle apart", rise[0], rise[1]));
            if (clear_lag < 0) fail("no clear of a clamp bit was seen on cfg_irq");
            lead = (rise[0] < rise[1]) ? rise[0] : rise[1];
            $display("clamp sweep of station %s: cfg_irq rises %0d or %0d cycles after the anchor beat, falls %0d cycles after a STATUS write",
                     (sweep == 0) ? "A" : "B", rise[0], rise[1], clear_lag);
          end
        end else if (sweep < 2) begin
          // the clear of the swept bit alone at its position
          if (anchor_cycle + offset <= cycle) begin
            fail($sformatf("clamp sweep point %0d would need a write %0d cycles after the anchor beat", point, offset));
          end else begin
            while (cycle < anchor_cycle + offset) tick();
            if (int'(cycle % 2) != grid) fail("a clamp sweep write does not start on a control edge");
            write_word(ADDR_STATUS, swept);
          end
        end

        // the bits once the clamp record has ended
        while (beats_accepted < next_hold) tick();
        tick(8);
        read_word(ADDR_STATUS, status);
        expected = clamp_bits(clamp_a, clamp_b);
        if (judged != 0) outcome[sweep][point - 2] = (status & judged) != 0;
        if ((status & CLAMP_BITS & ~judged) !== (expected & ~judged)) begin
          fail($sformatf("STATUS reads %08x after a clamp of %s, expected clamp bits %08x", status, stations, expected & ~judged));
        end
        if (sweep == 2) begin
          $display("clamp of %s: DELAY_CLAMP %b DELAY_CLAMP_B %b, cfg_irq %b with IRQ_ENABLE %08x, revision %s", stations,
                   status[DELAY_CLAMP], status[DELAY_CLAMP_B], cfg_irq, irq_enable_shadow, revision_name);
        end
        expect_irq(status);
        hold = next_hold;
      end

      // a set beats a clear at the same edge
      for (int s = 0; s < 2; s++) begin
        set = (clamp_bits(s == 0, s == 1) & (32'h1 << ((s == 0) ? DELAY_CLAMP : DELAY_CLAMP_B))) != 0;
        if (s == 0) bit_name = "DELAY_CLAMP";
        else bit_name = "DELAY_CLAMP_B";
        outcomes = "";
        bad = 1'b0;
        for (int i = 0; i < SWEEP_POINTS; i++) begin
          position = SWEEP_FIRST + i;
          outcomes = {outcomes, $sformatf(" %0d:%0d", position, outcome[s][i])};
          if (!set) bad |= outcome[s][i] != 0;
          else if (position <= 0) bad |= outcome[s][i] != 1;
          else if (position >= 2) bad |= outcome[s][i] != 0;
        end
        $display("%s after a clear at position d of a clamp of station %s, revision %s (d: bit):%s", bit_name, (s == 0) ? "A" : "B",
                 revision_name, outcomes);
        if (bad) begin
          fail($sformatf("%s after its clear at positions %0d to %0d:%s, expected %s", bit_name, SWEEP_FIRST, SWEEP_FIRST + SWEEP_POINTS - 1,
                         outcomes, set ? "1 up to 0 and 0 from 2 on" : "0 everywhere"));
        end
      end

      // the bits outlive a stop and return to 0 at a core reset
      write_word(ADDR_IRQ_ENABLE, 32'h0);
      stop_run();
      wait_idle();
      tick(700);
      source_on = 1'b0;
      read_word(ADDR_STATUS, status);
      if ((status & CLAMP_BITS) !== clamp_bits(1'b0, 1'b1)) fail($sformatf("STATUS reads %08x after a stop that followed a clamp of station B", status));

      // a clear of both bits with the strobe of byte 1 low reaches bit 5 alone
      write_word(ADDR_STATUS, CLAMP_BITS, OKAY, 4'b1101);
      expect_word(ADDR_STATUS, clamp_bits(1'b0, 1'b1) & ~(32'h1 << DELAY_CLAMP), "the clamp bits after a clear with the strobe of byte 1 low",
                  CLAMP_BITS);
      core_reset(8);
      tick(8);
      check_core_reset_state(1'b0);
      sink_on = 1'b1;
    endtask

    // runs
    static task run_case(input string name);
      bench_start();
      load_case(name);
      for (int phase = 0; phase < phase_count; phase++) run_phase(phase);
    endtask

    // the clamp bits cleared ahead of the last segment, which clamps station B alone, then the bench's own clamps
    static task run_segments();
      hook = HOOK_CLAMP_B;
      run_case("segments");
      hook = HOOK_NONE;
      clamp_cases(0);
    endtask

    static task run_workload();
      longint span;
      bench_start();
      load_case("workload");
      run_phase(0);
      if (packets_received < 2) begin
        fail("too few packets to measure the frame time");
      end else begin
        span = packet_end_cycle[packets_received - 1] - packet_end_cycle[0];
        $display("FIGURE frame_cycles %0d", (span + (packets_received - 1) / 2) / (packets_received - 1));
        $display("FIGURE stream_start_ns %0d", longint'(accept_cycle[0] * period_ns));
        $display("FIGURE stream_end_ns %0d", longint'(packet_end_cycle[packets_received - 1] * period_ns));
      end
    endtask

    static task run_backpressure();
      bench_start();
      load_case("workload");
      if (phase_integ(0) != 1 || phase_packets[0] < 10) fail("the workload case must integrate one frame and give ten packets");

      // 300 cycles late on packet 3 loses the integration that ends during its read-out; 200 cycles on packet 7 loses none
      phase_setup(0);
      stall_packet = 3;
      stall_length = 300;
      stall_seen = 0;
      skip_packet = 4;
      overruns_expected = 1;
      phase_start(0, phase_beats[0]);
      while (expected_packet <= 5) tick();
      stall_packet = 7;
      stall_length = 200;
      stall_seen = 0;
      wait_beats(phase_beats[0]);
      source_on = 1'b0;
      phase_finish(0, phase_beats[0], 1'b1);
      stall_packet = -1;
      skip_packet = -1;
    endtask

    static task run_gaps();
      bench_start();
      load_case("workload");

      // gaps of one and two cycles inside frame 0 and 1, random gaps and random back-pressure after that
      step = "gaps";
      source_gap_one = 100;
      source_gap_two = 300;
      source_gap_chance = 20;
      sink_mode = SINK_RANDOM;
      sink_chance = 80;
      run_phase(0);
      source_gap_one = -1;
      source_gap_two = -1;
      source_gap_chance = 0;
      sink_mode = SINK_READY;

      // the source offers a beat in every cycle and keeps offering through a core reset
      phase_setup(0);
      phase_start(0, phase_beats[0]);
      wait_beats(600);
      step = "core reset with a full source";
      core_reset_full_source(6, 2 * FRAME + 30);
      tick(8);
      sink_restart(phase_first_packet[0], phase_packets[0]);
      counters_snapshot();
      begin_run_after_reset();
      push_records(0);
      wait_beats(2 * FRAME + 30);
      source_on = 1'b0;
      phase_finish(0, 2 * FRAME + 30, 1'b0);

      // and through a control reset
      phase_setup(0);
      phase_start(0, phase_beats[0]);
      wait_beats(400);
      step = "control reset with a full source";
      tready_forbid_from = cycle + 24;
      ctl_reset(4);
      wait_idle();
      wait_packets(beats_accepted / FRAME);
      phase_setup(0);
      phase_start(0, phase_beats[0]);
      wait_beats(2 * FRAME + 30);
      source_on = 1'b0;
      phase_finish(0, 2 * FRAME + 30, 1'b0);
    endtask

    // The source stops after the last beat of record 0's segment and holds samp_tvalid low for the given pause.
    // Record 1 is pushed so that its write response comes PAUSE_LEAD cycles before the switch beat is taken, which
    // is in time at any pause.
    static task pause_phase(input int phase, input int pause);
      int switch_beat;
      int latency;
      int taken_pause;
      longint started;
      longint response;
      longint answered;
      longint last_due;
      logic [31:0] status;
      switch_beat = segment_start(phase, 1);
      phase_setup(phase);
      step = $sformatf("pause %0d start", pause);
      source_gate = 0;
      source_open = NEVER;
      source_restart(phase, phase_beats[phase]);
      source_on = 1'b1;
      begin_run();
      sink_restart(phase_first_packet[phase], phase_packets[phase]);

      // record 0 pushed and record 1 written, the push's own latency kept to time the next one
      write_record(phase, 0);
      started = cycle;
      push_record(0, response);
      latency = int'(response - started);
      write_record(phase, 1);
      source_gate = switch_beat;

      // the last beat of the segment is due two cycles after each beat before it
      step = $sformatf("pause %0d stream", pause);
      forever begin
        if (beats_accepted > 0) begin
          last_due = accept_cycle[beats_accepted - 1] + 2 * (switch_beat - beats_accepted);
          if (cycle + latency >= last_due + pause + 1 - PAUSE_LEAD) break;
        end
        tick();
      end
      push_record(1, answered);
      source_open = answered + PAUSE_LEAD - 1;
      for (int r = 2; r < phase_records[phase]; r++) begin
        write_record(phase, r);
        push_record(r, response);
      end

      wait_beats(switch_beat + 8);
      read_word(ADDR_STATUS, status);
      if (status[MODEL_EMPTY] !== 1'b0) fail($sformatf("STATUS reads %08x after the switch that followed a pause of %0d cycles", status, pause));
      taken_pause = int'(accept_cycle[switch_beat] - accept_cycle[switch_beat - 1]) - 1;
      $display("pause %0d: beat %0d taken at cycle %0d, push of record 1 answered at %0d, beat %0d taken at %0d (pause %0d cycles)",
               pause, switch_beat - 1, accept_cycle[switch_beat - 1], answered, switch_beat, accept_cycle[switch_beat], taken_pause);
      if (accept_cycle[switch_beat] != answered + PAUSE_LEAD) begin
        fail($sformatf("beat %0d taken %0d cycles after the push's write response, expected %0d", switch_beat,
                       accept_cycle[switch_beat] - answered, PAUSE_LEAD));
      end
      if (taken_pause < pause - 2 || taken_pause > pause + 2) fail($sformatf("the source paused %0d cycles, expected %0d", taken_pause, pause));

      wait_beats(phase_beats[phase]);
      source_on = 1'b0;
      phase_finish(phase, phase_beats[phase], 1'b1);
      source_open = NEVER;
    endtask

    static task run_pause();
      int pauses [3] = '{60, 100, 400};
      bench_start();
      load_case("pause");
      if (phase_count != 1 || phase_records[0] < 2 || phase_status[0][MODEL_EMPTY] !== 1'b0) fail("the pause case needs one phase of two records or more and no MODEL_EMPTY");
      foreach (pauses[i]) pause_phase(0, pauses[i]);
    endtask

    // after a core reset with RUN set, the core has started by itself
    static task begin_run_after_reset();
      logic [31:0] status;
      logic [31:0] queue_state;
      read_word(ADDR_STATUS, status);
      if ((status & 32'h0000_1FFF) !== ((32'h1 << RUNNING) | (32'h1 << WAIT_MODEL))) fail($sformatf("STATUS reads %08x after a core reset with RUN set", status));
      read_word(ADDR_QUEUE, queue_state);
      if (queue_state !== 32'h0) fail($sformatf("QUEUE reads %08x after a core reset", queue_state));
      run_tail = '0;
    endtask

    static task check_core_reset_state(input bit running);
      logic [31:0] status;
      read_word(ADDR_STATUS, status);
      if ((status & (running ? 32'h0000_1FFF : 32'h0000_1EFF)) !== (running ? ((32'h1 << RUNNING) | (32'h1 << WAIT_MODEL)) : 32'h0)) begin
        fail($sformatf("STATUS reads %08x after a core reset", status));
      end
      expect_word(ADDR_QUEUE, 32'h0, "QUEUE after a core reset");
      expect_word(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a core reset");
      expect_word(ADDR_DISCARD_COUNT, 32'h0, "DISCARD_COUNT after a core reset");
      expect_word(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a core reset");
      expect_word(ADDR_SPEC_COUNT, 32'h0, "SPEC_COUNT after a core reset");
      for (int station = 0; station < 2; station++) begin
        for (int tracker = 0; tracker < tracker_count; tracker++) begin
          expect_word(tracker_address(station, tracker, 1), 32'h0, "RES_I after a core reset");
          expect_word(tracker_address(station, tracker, 2), 32'h0, "RES_Q after a core reset");
          expect_word(tracker_address(station, tracker, 3), 32'h0, "RES_SEQ after a core reset");
        end
      end
    endtask

    // what the case's phase wrote: control registers, present trackers' FREQ, coefficients and the first record
    static task check_settings_kept(input int phase);
      logic [11:0] address;
      for (int w = 0; w < phase_writes[phase]; w++) begin
        address = config_words[2 * (phase_first_write[phase] + w)][11:0];
        if (address < ADDR_STATUS || address >= ADDR_COEFF ||
            (address >= ADDR_TRACKERS && address < 12'h180 && address[3:0] == 4'h0 && address[5:4] < tracker_count)) begin
          expect_word(address, config_words[2 * (phase_first_write[phase] + w) + 1], "a setting after a core reset", register_mask(address));
        end
      end
      for (int w = 0; w < RECORD_WORDS; w++) begin
        expect_word(ADDR_MODEL + 12'(64 * run_tail + 4 * w), record_word(phase, 0, w), "a record word after a core reset");
      end
    endtask

    static function logic [31:0] register_mask(input logic [11:0] address);
      case (address)
        ADDR_CTRL: return 32'h0000_0001;
        ADDR_FFT_SHIFT: return 32'h0000_00FF;
        ADDR_XSHIFT: return 32'h0000_001F;
        ADDR_INTEG_FRAMES: return 32'h0000_FFFF;
        ADDR_TONE_INTERVAL: return 32'h00FF_FFFF;
        ADDR_IRQ_ENABLE: return STICKY;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    static task check_control_reset_values();
      expect_word(ADDR_CTRL, 32'h0, "CTRL after a control reset");
      expect_word(ADDR_FFT_SHIFT, 32'hFF, "FFT_SHIFT after a control reset");
      expect_word(ADDR_XSHIFT, 32'h0, "XSHIFT after a control reset");
      expect_word(ADDR_INTEG_FRAMES, 32'h1, "INTEG_FRAMES after a control reset");
      expect_word(ADDR_TONE_INTERVAL, 32'h0001_0000, "TONE_INTERVAL after a control reset");
      expect_word(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a control reset");
      for (int station = 0; station < 2; station++) begin
        for (int tracker = 0; tracker < 4; tracker++) expect_word(tracker_address(station, tracker, 0), 32'h0, "FREQ after a control reset");
      end
    endtask

    static task run_resets();
      logic [11:0] address;
      logic [31:0] value;
      longint release_cycle;
      int accepted;
      int held;
      bench_start();
      load_case("workload");

      // core reset alone, in the middle of a packet and a frame
      phase_setup(0);
      phase_start(0, phase_beats[0]);
      while (!(packets_received == 3 && packet_beat >= 100)) tick();
      step = "core reset in mid-traffic";
      release_cycle = 0;
      fork
        begin
          core_reset_full_source(16, phase_beats[0]);
          release_cycle = cycle;
        end
        begin
          // a control-domain read goes through while the core is in reset
          tick(5);
          read_word(ADDR_FFT_SHIFT, value);
          if (value !== phase_setting(0, ADDR_FFT_SHIFT, 32'hFF)) fail($sformatf("FFT_SHIFT reads %08x during a core reset", value));
          if (release_cycle != 0) fail("a control-domain read waited for the core reset");

          // a model window read presented in the first cycle after the reset ends
          wait (release_cycle != 0);
          read_word(ADDR_MODEL + 12'(64 * run_tail), value);
          if (value !== record_word(0, 0, 0)) fail($sformatf("record word 0 reads %08x after a core reset", value));
        end
      join
      sink_restart(phase_first_packet[0], phase_packets[0]);
      check_core_reset_state(1'b1);
      check_settings_kept(0);
      counters_snapshot();
      begin_run_after_reset();
      push_records(0);
      wait_beats(phase_beats[0]);
      source_on = 1'b0;
      phase_finish(0, phase_beats[0], 1'b1);

      // control reset alone, in the middle of a packet and a frame
      phase_setup(0);
      phase_start(0, phase_beats[0]);
      while (!(packets_received == 3 && packet_beat >= 100)) tick();
      step = "control reset in mid-traffic";
      tready_forbid_from = cycle + 24;
      release_cycle = 0;
      fork
        begin
          ctl_reset(6);
          release_cycle = cycle;
        end
        begin
          // a read presented in the first cycle after the reset ends
          wait (release_cycle != 0);
          read_word(ADDR_FFT_SHIFT, value);
          if (value !== 32'hFF) fail($sformatf("FFT_SHIFT reads %08x after a control reset", value));
        end
      join
      wait_idle();
      accepted = beats_accepted;
      wait_packets(accepted / FRAME);
      if (packets_received != accepted / FRAME) fail($sformatf("%0d packets after a control reset at beat %0d", packets_received, accepted));
      check_control_reset_values();
      read_word(ADDR_STATUS, value);
      if (value[RUNNING] || value[FLUSHING] || value[DISCARD] || value[OVERRUN] || value[PUSH_FULL] || !value[SPEC_DONE]) begin
        fail($sformatf("STATUS reads %08x after the flush of a control reset", value));
      end
      expect_word(ADDR_SPEC_COUNT, spec_count_before + packets_received, "SPEC_COUNT after a control reset");
      expect_word(ADDR_DISCARD_COUNT, discard_count_before, "DISCARD_COUNT after a control reset");
      expect_word(ADDR_FRAME_COUNT, accepted / FRAME, "FRAME_COUNT after a control reset");
      source_on = 1'b0;
      if (failed_packets > 0) fail($sformatf("%0d packets differ from the model", failed_packets));
      failed_packets = 0;

      // tracker writes during a core reset
      // only RES_I of a present tracker is a core target, held until the reset has ended
      step = "tracker writes during a core reset";
      held = 0;
      for (int slot = 0; slot < 8; slot++) begin
        for (int word = 1; word < 4; word++) begin
          address = tracker_address(slot / 4, slot % 4, word);
          ctl_tick();
          fork
            core_reset(24);
            begin
              tick(6);
              write_word(address, 32'hFFFF_FFFF);
            end
          join
          tick(2);
          if (open_accepted > core_rise) held++;
          if (core_target(address) && open_accepted <= core_rise + 3) begin
            fail($sformatf("write to %03x accepted in cycle %0d, the core reset port rose in cycle %0d", address, open_accepted, core_rise));
          end else if (!core_target(address) && open_accepted >= core_rise) begin
            fail($sformatf("write to %03x waited for the core reset", address));
          end
        end
      end
      $display("tracker writes during a core reset: %0d of 24 held until it ended", held);
      for (int slot = 0; slot < 8; slot++) begin
        for (int word = 1; word < 4; word++) expect_word(tracker_address(slot / 4, slot % 4, word), 32'h0, "a tracker result after a write");
      end

      // a fresh run after both
      run_phase(0);
    endtask

    // core reset port as sampled, and the core stages that the control domain sees at an edge (stage 2 and
    // stage 4 follow the port by two and four core edges)
    static function bit core_low_at(input longint at);
      return core_fall > 0 && at >= core_fall && (core_port_low || at < core_rise);
    endfunction

    static function bit core_stages_at(input longint at);
      return core_low_at(at - 2) || core_low_at(at - 4);
    endfunction

    // a transfer is cut when the control domain sees a core stage from its acceptance to the edge that raises its
    // response, which is the edge before the response is taken with the bench's ready already high
    static function bit core_reset_seen(input longint accepted, input longint answered);
      for (longint at = accepted; at <= answered - 2; at += 2) begin
        if (core_stages_at(at)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // control edges fall on odd cycles, and a request is chosen at the first free edge and taken at the next one
    static function longint expected_acceptance(input longint visible, input bit held_by_core, input bit after_control);
      longint at;
      at = visible + ((visible % 2 == 0) ? 1 : 0);
      if (after_control && at < ctl_rise_cycle + 6) at = ctl_rise_cycle + 6;
      while (held_by_core && core_stages_at(at)) at += 2;
      return at + 2;
    endfunction

    static function int sweep_kind(input int target);
      case (target)
        SWEEP_MODEL_WRITE, SWEEP_COEFF_WRITE, SWEEP_STATUS_WRITE: return CUT_WRITE;
        SWEEP_PUSH: return CUT_PUSH;
        default: return CUT_READ;
      endcase
    endfunction

    static function logic [11:0] sweep_address(input int target);
      case (target)
        SWEEP_MODEL_READ, SWEEP_MODEL_WRITE: return ADDR_MODEL + 12'h3C8;
        SWEEP_COEFF_READ, SWEEP_COEFF_WRITE: return ADDR_COEFF + 12'h3F4;
        SWEEP_QUEUE_READ, SWEEP_PUSH: return ADDR_QUEUE;
        SWEEP_STATUS_WRITE: return ADDR_STATUS;
        default: return tracker_address(1, tracker_count - 1, 1);
      endcase
    endfunction

    static function string sweep_name(input int target);
      case (target)
        SWEEP_MODEL_READ: return "model read";
        SWEEP_MODEL_WRITE: return "model write";
        SWEEP_COEFF_READ: return "coefficient read";
        SWEEP_COEFF_WRITE: return "coefficient write";
        SWEEP_QUEUE_READ: return "QUEUE read";
        SWEEP_STATUS_WRITE: return "STATUS write";
        SWEEP_RESULT_READ: return "RES_I read";
        default: return "push";
      endcase
    endfunction

    static task ensure_running();
      logic [31:0] value;
      read_word(ADDR_STATUS, value);
      if (!value[RUNNING] || value[FLUSHING]) begin
        write_word(ADDR_CTRL, 32'h0);
        wait_idle();
        write_word(ADDR_CTRL, 32'h1);
      end
    endtask

    // the register targets start with RUN set and a full queue, so that QUEUE is not zero and PUSH_FULL is set
    static task fill_queue();
      logic [31:0] value;
      ensure_running();
      for (int pushes = 0; pushes < 24; pushes++) begin
        write_word(ADDR_CTRL, 32'h3);
        read_word(ADDR_STATUS, value);
        if (value[PUSH_FULL]) break;
      end
      if (!value[PUSH_FULL]) fail($sformatf("STATUS reads %08x after 24 pushes", value));
    endtask

    // one transfer with a reset started offset core cycles after it is presented (before it when negative), then a
    // read of the same target presented as soon as the reset has ended and the master is free
    static task cut_transfer(input int target, input int resets, input int offset);
      int          kind;
      logic [11:0] address;
      logic [11:0] probe_address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [31:0] after;
      logic [31:0] value;
      logic [31:0] queue_before;
      logic [31:0] run_before;
      logic [1:0]  response;
      logic [1:0]  probe_response;
      longint      presented;
      longint      accepted;
      longint      answered;
      longint      started;
      longint      released;
      longint      probe_presented;
      longint      probe_accepted;
      bit          probe_free;
      bit          done;
      bit          probe_done;
      bit          taken;
      bit          in_flight;
      bit          over;
      bit          cut;
      bit          control;
      bit          core;
      kind = sweep_kind(target);
      address = (kind == CUT_PUSH) ? ADDR_CTRL : sweep_address(target);
      probe_address = sweep_address(target);
      control = resets != BY_CORE;
      core = resets != BY_CONTROL;

      // start state
      if (target >= SWEEP_QUEUE_READ && target <= SWEEP_RESULT_READ) fill_queue();
      if (target == SWEEP_PUSH) ensure_running();
      read_word(ADDR_FFT_SHIFT, value);
      if (value !== 32'h5A) write_word(ADDR_FFT_SHIFT, 32'h5A);
      read_word(ADDR_CTRL, run_before);
      read_word(ADDR_QUEUE, queue_before);
      read_word(probe_address, old_value);
      if ((^old_value) === 1'bx) fail($sformatf("%s: the word reads %08x before the case", sweep_name(target), old_value));
      new_value = (target == SWEEP_STATUS_WRITE) ? (32'h1 << PUSH_FULL) : old_value + 32'h0101_0101;

      ctl_tick();
      released = 0;
      started = 0;
      over = 1'b0;
      fork
        begin
          if (offset < 0) tick(-offset);
          axi_lock();
          case (kind)
            CUT_READ: axi_read(address, data, response, done);
            CUT_WRITE: axi_write(address, new_value, 4'hF, response, done);
            default: axi_write(ADDR_CTRL, 32'h3, 4'hF, response, done);
          endcase
          presented = open_presented;
          accepted = open_accepted;
          answered = cycle;
          axi_unlock();
          over = 1'b1;
        end
        begin
          if (offset > 0) tick(offset);
          started = cycle;
          case (resets)
            BY_CORE: core_reset(4);
            BY_CONTROL: ctl_reset(4);
            default: fork core_reset(4); ctl_reset(4); join
          endcase
          released = cycle;
          // a control reset frees the master at once, so the probe waits for the transfer's own task
          wait (over);
          axi_lock();
          probe_free = cycle == released && open_transfer == OPEN_NONE;
          axi_read(probe_address, after, probe_response, probe_done);
          probe_presented = open_presented;
          probe_accepted = open_accepted;
          axi_unlock();
        end
      join
      tick(4);

      // the transfer: taken at the edge that the specification gives, then answered or dropped
      taken = accepted >= presented && accepted > 0;
      // the master drops its request with the control reset, but the slave may go on with one that it has chosen
      in_flight = taken || control && presented < started;
      if (done && accepted != expected_acceptance(presented + 1, core_target(address),
                                    control && presented >= started)) begin
        fail($sformatf("%s presented in cycle %0d taken in cycle %0d, expected %0d", sweep_name(target), presented, accepted,
                       expected_acceptance(presented + 1, core_target(address),
                                    control && presented >= started)));
      end
      cut = core && core_target(address) && done && core_reset_seen(accepted, answered);
      if (done && response !== (cut ? SLVERR : OKAY)) begin
        fail($sformatf("%s taken in cycle %0d and answered in %0d ended %b, expected %b (core reset port low from %0d to %0d)",
                       sweep_name(target), accepted, answered, response, cut ? SLVERR : OKAY, core_fall, core_rise));
      end
      if (done && response === OKAY && kind == CUT_READ) begin
        value = (core && accepted >= core_fall + 4 && target != SWEEP_MODEL_READ && target != SWEEP_COEFF_READ) ? 32'h0 : old_value;
        if (data !== value) fail($sformatf("%s taken in cycle %0d returned %08x, expected %08x", sweep_name(target), accepted, data, value));
      end

      // the read after the reset
      if (!probe_done || probe_response !== OKAY) begin
        fail($sformatf("the read of %03x after the reset ended %b, done %0d", probe_address, probe_response, probe_done));
      end
      if (probe_free && probe_accepted != expected_acceptance(probe_presented + 1, core_target(probe_address) && core, control)) begin
        fail($sformatf("the read of %03x after the reset was presented in cycle %0d and taken in %0d, expected %0d", probe_address,
                       probe_presented, probe_accepted, expected_acceptance(probe_presented + 1, core_target(probe_address) && core, control)));
      end

      // outcome and state
      if (!taken) sweep_tally[resets][target][ENDED_UNTAKEN]++;
      else if (!done) sweep_tally[resets][target][ENDED_DROPPED]++;
      else if (response === SLVERR) sweep_tally[resets][target][ENDED_SLVERR]++;
      else if (accepted > started) sweep_tally[resets][target][ENDED_AFTER]++;
      else sweep_tally[resets][target][ENDED_BEFORE]++;
      if (probe_free) sweep_tally[resets][target][PROBE_FIRST]++;
      sweep_tally[resets][target][CASES]++;

      case (target)
        SWEEP_MODEL_READ, SWEEP_COEFF_READ, SWEEP_RESULT_READ, SWEEP_QUEUE_READ: begin
          value = (core && (target == SWEEP_RESULT_READ || target == SWEEP_QUEUE_READ)) ? 32'h0 : old_value;
          if (after !== value) fail($sformatf("%s: the word reads %08x after the reset, expected %08x", sweep_name(target), after, value));
        end
        SWEEP_MODEL_WRITE, SWEEP_COEFF_WRITE: begin
          if (done && response === OKAY || !in_flight) begin
            value = in_flight ? new_value : old_value;
            if (after !== value) fail($sformatf("%s: the word reads %08x after the reset, expected %08x (taken %0d, done %0d)",
                                                sweep_name(target), after, value, taken, done));
          end else if (after === new_value) begin
            sweep_tally[resets][target][WRITE_KEPT]++;
          end else if (after === old_value) begin
            sweep_tally[resets][target][WRITE_LOST]++;
          end else begin
            fail($sformatf("%s: the word reads %08x after a cut write of %08x over %08x", sweep_name(target), after, new_value, old_value));
          end
        end
        SWEEP_STATUS_WRITE: begin
          if (core) begin
            if (after[PUSH_FULL]) fail($sformatf("STATUS reads %08x after a core reset", after));
          end else if (done && response === OKAY || !in_flight) begin
            if (after[PUSH_FULL] !== !in_flight) fail($sformatf("STATUS reads %08x after a control reset, taken %0d, done %0d", after, taken, done));
          end else if (after[PUSH_FULL]) begin
            sweep_tally[resets][target][WRITE_LOST]++;
          end else begin
            sweep_tally[resets][target][WRITE_KEPT]++;
          end
        end
        default: begin
          // a push written after the control reset sets RUN again
          if (control) begin
            write_word(ADDR_CTRL, 32'h0);
            wait_idle();
          end
          read_word(ADDR_QUEUE, value);
          if (resets == BY_CONTROL) begin
            if (!in_flight || queue_before[20:16] == 16) after = queue_before[11:8];
            else after = 4'(queue_before[11:8] + 1);
            if (in_flight && !done && queue_before[20:16] != 16) begin
              if (value[11:8] == queue_before[11:8]) sweep_tally[resets][target][WRITE_LOST]++;
              else if (value[11:8] == after[3:0]) sweep_tally[resets][target][WRITE_KEPT]++;
              else fail($sformatf("QUEUE %08x after a control reset during a push from %08x", value, queue_before));
            end else if (value[11:8] != after[3:0]) begin
              fail($sformatf("QUEUE %08x after a control reset during a push from %08x, taken %0d, done %0d", value, queue_before, taken, done));
            end
          end else if (value[11:8] > 1) begin
            fail($sformatf("QUEUE %08x after a core reset during a push", value));
          end
          if (4'(value[20:16]) != 4'(value[11:8] - value[3:0])) fail($sformatf("QUEUE %08x is not consistent", value));
        end
      endcase

      // control registers reset or kept, core registers kept or reset
      expect_word(ADDR_FFT_SHIFT, control ? 32'hFF : 32'h5A, "FFT_SHIFT after a reset");
      if (target != SWEEP_PUSH) begin
        expect_word(ADDR_CTRL, control ? 32'h0 : run_before, "CTRL after a reset");
        read_word(ADDR_QUEUE, value);
        if (value !== (core ? 32'h0 : queue_before)) fail($sformatf("QUEUE reads %08x after the reset, %08x before", value, queue_before));
      end
      if (target >= SWEEP_QUEUE_READ && target <= SWEEP_RESULT_READ && core) begin
        read_word(ADDR_STATUS, value);
        if ((value & 32'h0000_1FFF) !== (control ? 32'h0 : ((32'h1 << RUNNING) | (32'h1 << WAIT_MODEL)))) begin
          fail($sformatf("STATUS reads %08x after a core reset with RUN %0d", value, !control));
        end
      end
    endtask

    static task run_reset_min();
      logic [31:0] value;
      logic [31:0] queue_state;
      logic [31:0] tail;
      logic [1:0]  response;
      longint      started;
      int          span;
      int          cases;
      bit          done;
      bench_start();
      load_case("workload");

      // core reset alone at its minimum length, with a run under way
      phase_setup(0);
      phase_start(0, phase_beats[0]);
      wait_beats(FRAME + 100);
      step = "core reset of minimum length";
      core_reset_full_source(4, 2 * FRAME + 20);
      tick(8);
      sink_restart(phase_first_packet[0], 2);
      check_core_reset_state(1'b1);
      check_settings_kept(0);
      counters_snapshot();
      begin_run_after_reset();
      push_records(0);
      wait_beats(2 * FRAME + 20);
      source_on = 1'b0;
      phase_finish(0, 2 * FRAME + 20, 1'b0);

      // control reset alone, then both together, at their minimum lengths
      step = "control reset of minimum length";
      read_word(ADDR_SPEC_COUNT, value);
      ctl_tick();
      ctl_reset(4);
      ctl_tick(2);
      check_control_reset_values();
      expect_word(ADDR_SPEC_COUNT, value, "SPEC_COUNT after a control reset");
      step = "both resets of minimum length";
      ctl_tick();
      fork
        core_reset(4);
        ctl_reset(4);
      join
      tick(8);
      check_control_reset_values();
      check_core_reset_state(1'b0);

      // each reset kind started in each cycle of each transfer that crosses into the core, and a few before
      tready_forbid_from = 0;
      cases = 0;
      for (int resets = BY_CORE; resets <= BY_BOTH; resets++) begin
        for (int target = 0; target < SWEEP_TARGETS; target++) begin
          step = $sformatf("resets %0d across a %s", resets, sweep_name(target));

          // the memory targets start idle with nothing queued, since a start clears the queue
          if (target == SWEEP_MODEL_READ) begin
            write_word(ADDR_CTRL, 32'h0);
            wait_idle();
            write_word(ADDR_CTRL, 32'h1);
            write_word(ADDR_CTRL, 32'h0);
            wait_idle();

            // a four-state simulator starts the macros unknown, and an unknown word would match any outcome
            for (int window = SWEEP_MODEL_READ; window <= SWEEP_COEFF_READ; window += 2) begin
              read_word(sweep_address(window), value);
              if ((^value) === 1'bx) write_word(sweep_address(window), next_random());
            end
          end
          if (target == SWEEP_QUEUE_READ) fill_queue();
          if (target == SWEEP_PUSH) ensure_running();

          // span of the transfer alone
          read_word(sweep_address(target), value);
          ctl_tick();
          started = cycle;
          axi_lock();
          case (sweep_kind(target))
            CUT_READ: axi_read(sweep_address(target), value, response, done);
            CUT_WRITE: axi_write(sweep_address(target), (target == SWEEP_STATUS_WRITE) ? 32'h0 : value, 4'hF, response, done);
            default: axi_write(ADDR_CTRL, 32'h1, 4'hF, response, done);
          endcase
          axi_unlock();
          span = int'(cycle - started) + 2;
          if (resets == BY_CORE) $display("a %s takes %0d core cycles", sweep_name(target), span - 2);
          for (int offset = -4; offset < span; offset++) cut_transfer(target, resets, offset);
        end
      end
      for (int resets = BY_CORE; resets <= BY_BOTH; resets++) begin
        for (int target = 0; target < SWEEP_TARGETS; target++) begin
          cases += sweep_tally[resets][target][CASES];
          $display("%s, %s: %0d starts, %0d before, %0d after, %0d SLVERR, %0d dropped, %0d not taken, cut writes %0d kept %0d lost, %0d reads in the first cycle after",
                   (resets == BY_CORE) ? "core reset" : (resets == BY_CONTROL) ? "control reset" : "both resets", sweep_name(target),
                   sweep_tally[resets][target][CASES], sweep_tally[resets][target][ENDED_BEFORE], sweep_tally[resets][target][ENDED_AFTER],
                   sweep_tally[resets][target][ENDED_SLVERR], sweep_tally[resets][target][ENDED_DROPPED],
                   sweep_tally[resets][target][ENDED_UNTAKEN], sweep_tally[resets][target][WRITE_KEPT],
                   sweep_tally[resets][target][WRITE_LOST], sweep_tally[resets][target][PROBE_FIRST]);
        end
      end
      $display("reset sweep: %0d cases", cases);

      // nothing stale is left: one push moves TAIL by exactly one
      step = "push after the sweeps";
      wait_idle();
      write_word(ADDR_CTRL, 32'h1);
      read_word(ADDR_QUEUE, queue_state);
      tail = queue_state[11:8];
      write_word(ADDR_CTRL, 32'h3);
      tick(8);
      read_word(ADDR_QUEUE, queue_state);
      if (queue_state[11:8] != 4'(tail + 1)) fail($sformatf("QUEUE reads %08x after one push from TAIL %0d", queue_state, tail));
      write_word(ADDR_CTRL, 32'h0);
      wait_idle();

      // and the data path still matches the model
      write_word(ADDR_FFT_SHIFT, phase_setting(0, ADDR_FFT_SHIFT, 32'hFF));
      run_phase(0, 2 * FRAME + 20);
    endtask

    static task run_tones();
      bench_start();
      load_case("tones");

      // a beat every eight cycles leaves time to read every tracker in every interval; one extra idle cycle
      // halfway moves the swaps to the other phase of the control clock
      source_spacing = 6;
      source_gap_one = phase_beats[0] / 2;
      hook = HOOK_TONES;
      run_phase(0);
      hook = HOOK_NONE;
      source_gap_one = -1;
      source_spacing = 0;

      run_bias();
    endtask

    // the mean phase error of a steady tone shows whether the rotator's table index is truncated or rounded
    static task run_bias();
      string expected_name;
      int expected;
      int segments;
      int measured [2];
      int phases;
      bit repeated;
      real mean;
      real magnitude;
      real angle;
      real shift;
      real target;
      step = "bias case";
      load_case("bias");
      if (phase_count != 1) begin
        fail($sformatf("the bias case has %0d phases, expected 1", phase_count));
        return;
      end
      segments = phase_records[0];
      if (segments > BIAS_SEGMENTS_MAX) begin
        fail($sformatf("the bias case has %0d records, the bench takes %0d", segments, BIAS_SEGMENTS_MAX));
        return;
      end

      // a fault run holds the RTL of one revision to the bias of another
      expected = revision;
      expected_name = revision_name;
      if ($value$plusargs("bias_revision=%s", expected_name)) begin
        case (expected_name)
          "base": expected = BASE;
          "round": expected = ROUND;
          "step2": expected = STEP2;
          "step2m": expected = STEP2M;
          default: begin
            fail({"+bias_revision=", expected_name, " names no revision"});
            return;
          end
        endcase
        $display("bias case held to the expectations of revision %s on revision %s", expected_name, revision_name);
      end

      // the true phase of each segment and station, and at least BIAS_PHASES_MIN of them apart
      phases = 0;
      for (int r = 0; r < segments; r++) begin
        for (int s = 0; s < 2; s++) begin
          if (meta_words[1 + 9 * phase_count + 2 * r + s] == 32'hFFFF_FFFF) begin
            fail($sformatf("the bias case gives no true phase for record %0d of station %0d", r, s));
          end
          bias_truth[r][s] = longint'(meta_words[1 + 9 * phase_count + 2 * r + s]);
          repeated = 1'b0;
          for (int q = 0; q < 2 * r + s; q++) repeated |= bias_truth[q / 2][q % 2] == bias_truth[r][s];
          if (!repeated) phases++;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (phase_setting(0, tracker_address(s, 0, 0), 32'h0) != 32'h0) fail($sformatf("the bias case sets FREQ of tracker %0d/0", s));
      end
      if (phases < BIAS_PHASES_MIN) fail($sformatf("the bias case has %0d tone phases, expected %0d or more", phases, BIAS_PHASES_MIN));

      hook = HOOK_BIAS;
      run_phase(0);
      hook = HOOK_NONE;
      step = "bias measurement";

      // the rounding offset of (1 + j)/16 turns a tone of phase theta and magnitude A by (cos theta - sin theta)/(16 A) radians
      measured = '{0, 0};
      for (int r = 0; r < segments; r++) begin
        for (int s = 0; s < 2; s++) begin
          measured[s] += bias_count[r][s];
          if (bias_count[r][s] < BIAS_RESULTS_MIN) begin
            fail($sformatf("%0d results of tracker %0d/0 in record %0d of the bias case, expected %0d or more", bias_count[r][s], s, r,
                           BIAS_RESULTS_MIN));
            continue;
          end
          mean = 256.0 * bias_sum[r][s] / bias_count[r][s];
          magnitude = bias_magnitude[r][s] / bias_count[r][s] / (31.0 * phase_interval(0));
          angle = TWO_PI * real'(bias_truth[r][s]) / 4294967296.0;
          shift = ROUNDING_OFFSET * ($cos(angle) - $sin(angle)) / magnitude * 256.0 / TWO_PI;
          target = ((expected == BASE) ? TRUNCATED_BIAS : 0.0) + shift;
          $display("tone phase bias, revision %s, station %s at %6.2f degrees: %.3f steps over %0d results, magnitude %.2f, rounding %.3f, expected %.3f",
                   revision_name, (s == 0) ? "A" : "B", angle * 360.0 / TWO_PI, mean, bias_count[r][s], magnitude, shift, target);
          if (mean < target - BIAS_TOLERANCE || mean > target + BIAS_TOLERANCE) begin
            fail($sformatf("tone phase bias of station %0d at %.2f degrees is %.3f steps, expected %.3f within %.2f for revision %s", s,
                           angle * 360.0 / TWO_PI, mean, target, BIAS_TOLERANCE, expected_name));
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (measured[s] != phase_rows[0]) fail($sformatf("%0d of %0d results of tracker %0d/0 were measured", measured[s], phase_rows[0], s));
      end
    endtask

    // one bank leaves the 32-bit range in each of the first phases, and its OVF bit must come back after a clear;
    // then an integration that leaves it and is discarded by the flush, and the sweep of a clear across an add
    static task run_overflow();
      logic [31:0] expected;
      bit cleared [2];
      bit again [2];
      int sets [2];
      bit sweep;
      bit discard_seen;
      bit sweep_seen;
      bench_start();
      load_case("overflow");
      write_word(ADDR_IRQ_ENABLE, OVF_BITS);
      cleared = '{1'b0, 1'b0};
      again = '{1'b0, 1'b0};
      sets = '{0, 0};
      discard_seen = 1'b0;
      sweep_seen = 1'b0;
      for (int phase = 0; phase < phase_count; phase++) begin
        step = $sformatf("phase %0d of the overflow case", phase);
        expected = phase_status[phase] & OVF_BITS;
        sweep = phase_integ(phase) == 2;
        if (saturating() && sweep && expected != OVF_BITS) begin
          fail($sformatf("the sweep phase %0d of the overflow case expects OVF bits %b in revision %s, not both", phase, expected[OVF1:OVF0], revision_name));
        end else if (saturating() && !sweep && expected != (32'h1 << OVF0) && expected != (32'h1 << OVF1)) begin
          fail($sformatf("phase %0d of the overflow case expects OVF bits %b in revision %s, not those of one bank", phase, expected[OVF1:OVF0], revision_name));
        end else if (!saturating() && expected != 0) begin
          fail($sformatf("phase %0d of the overflow case expects OVF bits %b in revision %s", phase, expected[OVF1:OVF0], revision_name));
        end
        if (phase_packets[phase] == 0 && phase_discarded[phase] != 0) discard_seen = 1'b1;
        if (sweep) sweep_seen = 1'b1;
        hook = sweep ? HOOK_OVF_SWEEP : HOOK_NONE;
        run_phase(phase);
        hook = HOOK_NONE;

        // phase_finish has compared STATUS with the case, then cleared each set bit alone and read it back as 0
        for (int bank = 0; bank < 2; bank++) begin
          if (last_status[OVF0 + bank]) begin
            sets[bank]++;
            if (cleared[bank]) again[bank] = 1'b1;
            cleared[bank] = 1'b1;
          end
        end
        if (phase_packets[phase] == 0 && phase_discarded[phase] != 0) begin
          $display("discarded integration: STATUS %08x at the end of phase %0d, revision %s", last_status, phase, revision_name);
        end
      end
      $display("OVF0 set in %0d and OVF1 in %0d of %0d phases, revision %s", sets[0], sets[1], phase_count, revision_name);
      if (saturating() && !again[0] && !again[1]) fail("no OVF bit was set again by a later integration after its clear");
      if (!discard_seen) fail("the overflow case has no phase whose only integration is discarded");
      if (!sweep_seen) fail("the overflow case has no phase of two-frame integrations for the sweep");
    endtask

    // AXI4-Lite accesses that meet on one address or resource
    static task write_read_together(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask);
      logic [31:0] read_data;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      longint aw_at;
      longint ar_at;
      longint b_at;
      longint r_at;
      aw_at = 0;
      ar_at = 0;
      b_at = 0;
      r_at = 0;
      axi_lock();
      ctl_tick();
      cfg_awaddr = address;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      cfg_araddr = address;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_arvalid = 1'b1;
      cfg_bready = 1'b1;
      cfg_rready = 1'b1;
      for (int waited = 0; waited < 400 && (b_at == 0 || r_at == 0); waited++) begin
        ctl_tick();
        if (cfg_awvalid && cfg_awready === 1'b1) begin
          aw_at = cycle;
          cfg_awvalid = 1'b0;
          cfg_wvalid = 1'b0;
        end
        if (cfg_arvalid && cfg_arready === 1'b1) begin
          ar_at = cycle;
          cfg_arvalid = 1'b0;
        end
        if (cfg_bvalid === 1'b1 && b_at == 0) begin
          b_at = cycle;
          write_response = cfg_bresp;
        end
        if (cfg_rvalid === 1'b1 && r_at == 0) begin
          r_at = cycle;
          read_data = cfg_rdata;
          read_response = cfg_rresp;
        end
      end
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
      ctl_tick();
      axi_unlock();
      if (b_at == 0 || r_at == 0) fail($sformatf("write and read of %03x together did not both finish", address));
      else begin
        if (ar_at <= aw_at) fail($sformatf("the read of %03x was accepted before the write that waited with it", address));
        if (r_at < b_at) fail($sformatf("the read response of %03x came before the write response", address));
        if (write_response !== OKAY || read_response !== OKAY) fail("write and read together answered with an error");
        if ((read_data & mask) !== (data & mask)) fail($sformatf("the read of %03x returned %08x, not the value %08x written with it", address, read_data, data));
      end
    endtask

    static task run_axil();
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] queue_state;
      logic [31:0] status;
      logic [31:0] count;
      logic [1:0]  response;
      logic [3:0]  slot;
      logic [11:0] unmapped [10];
      int pushes;
      int full_pushes;
      bench_start();
      load_case("workload");

      step = "reset values";
      check_control_reset_values();
      expect_word(ADDR_STATUS, 32'h0, "STATUS after reset", 32'h0000_1EFF);
      expect_word(ADDR_QUEUE, 32'h0, "QUEUE after reset");

      step = "register widths";
      write_word(ADDR_FFT_SHIFT, 32'hFFFF_FFFF);
      expect_word(ADDR_FFT_SHIFT, 32'h0000_00FF, "FFT_SHIFT");
      write_word(ADDR_XSHIFT, 32'hFFFF_FFFF);
      expect_word(ADDR_XSHIFT, 32'h0000_001F, "XSHIFT");
      write_word(ADDR_INTEG_FRAMES, 32'hFFFF_FFFF);
      expect_word(ADDR_INTEG_FRAMES, 32'h0000_FFFF, "INTEG_FRAMES");
      write_word(ADDR_TONE_INTERVAL, 32'hFFFF_FFFF);
      expect_word(ADDR_TONE_INTERVAL, 32'h00FF_FFFF, "TONE_INTERVAL");
      write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_word(ADDR_IRQ_ENABLE, STICKY, "IRQ_ENABLE");
      write_word(ADDR_IRQ_ENABLE, 32'h0);
      write_word(ADDR_CTRL, 32'hFFFF_FFFC);
      expect_word(ADDR_CTRL, 32'h0, "CTRL");
      for (int tracker = 0; tracker < tracker_count; tracker++) begin
        write_word(tracker_address(1, tracker, 0), 32'hC0DE_0000 + tracker);
      end
      for (int tracker = 0; tracker < 4; tracker++) begin
        expect_word(tracker_address(1, tracker, 0), (tracker < tracker_count) ? 32'hC0DE_0000 + tracker : 32'h0, "FREQ");
      end

      step = "write strobes";
      write_word(ADDR_TONE_INTERVAL, 32'h00AB_CDEF);
      write_word(ADDR_TONE_INTERVAL, 32'h1122_3344, OKAY, 4'b0010);
      expect_word(ADDR_TONE_INTERVAL, 32'h00AB_33EF, "TONE_INTERVAL after a one-byte write");
      write_word(ADDR_TONE_INTERVAL, 32'h1122_3344, OKAY, 4'b0000);
      expect_word(ADDR_TONE_INTERVAL, 32'h00AB_33EF, "TONE_INTERVAL after a write with no strobe");
      write_word(ADDR_TONE_INTERVAL, 32'h1122_3344, OKAY, 4'b0101);
      expect_word(ADDR_TONE_INTERVAL, 32'h0022_3344, "TONE_INTERVAL after a two-byte write");
      write_word(ADDR_MODEL + 12'h010, 32'h1111_1111);
      write_word(ADDR_MODEL + 12'h010, 32'hAABB_CCDD, OKAY, 4'b1010);
      expect_word(ADDR_MODEL + 12'h010, 32'hAA11_CC11, "a model word after a two-byte write");
      write_word(ADDR_MODEL + 12'h010, 32'h5566_7788, OKAY, 4'b0001);
      expect_word(ADDR_MODEL + 12'h010, 32'hAA11_CC88, "a model word after a one-byte write");
      write_word(ADDR_COEFF + 12'h020, 32'h2222_2222);
      write_word(ADDR_COEFF + 12'h020, 32'hAABB_CCDD, OKAY, 4'b0110);
      expect_word(ADDR_COEFF + 12'h020, 32'h22BB_CC22, "a coefficient word after a two-byte write");
      write_word(ADDR_COEFF + 12'h020, 32'hAABB_CCDD, OKAY, 4'b0000);
      expect_word(ADDR_COEFF + 12'h020, 32'h22BB_CC22, "a coefficient word after a write with no strobe");

      step = "unmapped addresses";
      unmapped = '{12'h01C, 12'h07C, 12'h098, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h3FC, 12'hC20, 12'hFFC};
      write_word(ADDR_COEFF + 12'h000, 32'h0102_0304);
      write_word(ADDR_MODEL + 12'h000, 32'h0506_0708);
      write_word(ADDR_XSHIFT, 32'h0000_0009);
      for (int i = 0; i < 10; i++) begin
        write_word(unmapped[i], 32'hDEAD_BEEF);
        expect_word(unmapped[i], 32'h0, "an unmapped address");
      end
      expect_word(ADDR_COEFF + 12'h000, 32'h0102_0304, "coefficient word 0 after writes to unmapped addresses");
      expect_word(ADDR_COEFF + 12'h020, 32'h22BB_CC22, "coefficient word 8 after writes to unmapped addresses");
      expect_word(ADDR_MODEL + 12'h000, 32'h0506_0708, "model word 0 after writes to unmapped addresses");
      expect_word(ADDR_XSHIFT, 32'h0000_0009, "XSHIFT after writes to unmapped addresses");
      expect_word(tracker_address(0, 0, 0), 32'h0, "FREQ of tracker 0 after writes to unmapped addresses");

      step = "read-only registers";
      write_word(ADDR_CONFIG, 32'hFFFF_FFFF);
      expect_word(ADDR_CONFIG, {24'd0, 4'(revision), 4'(tracker_count)}, "CONFIG after a write");
      write_word(ADDR_QUEUE, 32'hFFFF_FFFF);
      expect_word(ADDR_QUEUE, 32'h0, "QUEUE after a write");
      write_word(ADDR_SPEC_COUNT, 32'hFFFF_FFFF);
      expect_word(ADDR_SPEC_COUNT, 32'h0, "SPEC_COUNT after a write");
      write_word(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
      expect_word(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
      write_word(tracker_address(0, 1, 1), 32'hFFFF_FFFF);
      expect_word(tracker_address(0, 1, 1), 32'h0, "RES_I after a write");
      write_word(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_word(ADDR_STATUS, 32'h0, "STATUS after writing ones", 32'h0000_1EFF);

      step = "write and read waiting together";
      write_read_together(ADDR_XSHIFT, 32'h0000_0015, 32'h0000_001F);
      write_read_together(ADDR_MODEL + 12'h044, 32'h7654_3210, 32'hFFFF_FFFF);
      write_read_together(ADDR_COEFF + 12'h100, 32'h89AB_CDEF, 32'hFFFF_FFFF);
      write_read_together(tracker_address(0, 0, 0), 32'h1357_9BDF, 32'hFFFF_FFFF);

      step = "back-to-back transfers";
      back_to_back();

      step = "response back-pressure";
      held_responses();

      step = "write address and data apart";
      apart_write(1'b0);
      apart_write(1'b1);

      step = "writes that meet the running data path";
      configure(0);
      begin_run();
      read_word(ADDR_COEFF + 12'h3F0, previous);
      write_word(ADDR_COEFF + 12'h3F0, ~previous, SLVERR);
      expect_word(ADDR_COEFF + 12'h3F0, previous, "a coefficient word after a write while running");
      write_word(ADDR_XSHIFT, 32'h0000_0007);
      expect_word(ADDR_XSHIFT, 32'h0000_0007, "XSHIFT after a refused coefficient write");
      write_word(ADDR_STATUS, (32'h1 << RUNNING) | (32'h1 << WAIT_MODEL));
      expect_word(ADDR_STATUS, (32'h1 << RUNNING) | (32'h1 << WAIT_MODEL), "STATUS after writing ones to its status bits", 32'h0000_1FFF);

      // three records: the active one, the one behind it and one still in the queue
      for (int r = 0; r < 3; r++) begin
        slot = run_tail + 4'(r);
        for (int w = 0; w < RECORD_WORDS; w++) write_word(ADDR_MODEL + 12'(64 * slot + 4 * w), record_word(0, 0, w));
        if (r == 0) tready_forbid_from = 0;
        write_word(ADDR_CTRL, 32'h3);
      end
      tick(20);
      for (int r = 0; r < 4; r++) begin
        slot = run_tail + 4'(r);
        read_word(ADDR_MODEL + 12'(64 * slot + 8), previous);
        write_word(ADDR_MODEL + 12'(64 * slot + 8), ~previous, (r < 3) ? SLVERR : OKAY);
        expect_word(ADDR_MODEL + 12'(64 * slot + 8), (r < 3) ? previous : ~previous, "a record word after a write into the queue");
      end
      write_word(ADDR_XSHIFT, 32'h0000_0003);
      expect_word(ADDR_XSHIFT, 32'h0000_0003, "XSHIFT after a refused model write");

      step = "push into a full queue";
      full_pushes = 0;
      for (pushes = 0; pushes < 24 && full_pushes < 2; pushes++) begin
        read_word(ADDR_QUEUE, previous);
        read_word(ADDR_STATUS, status);
        if (status[PUSH_FULL] !== 1'b0) fail($sformatf("PUSH_FULL set with QUEUE %08x", previous));
        write_word(ADDR_CTRL, 32'h3);
        tick(8);
        read_word(ADDR_QUEUE, queue_state);
        count = queue_state[20:16];
        if (4'(count) != 4'(queue_state[11:8] - queue_state[3:0]) || count > 16) fail($sformatf("QUEUE reads %08x", queue_state));
        if (previous[20:16] == 16) begin
          full_pushes++;
          if (queue_state !== previous) fail($sformatf("a push into a full queue moved QUEUE from %08x to %08x", previous, queue_state));
          read_word(ADDR_STATUS, status);
          if (status[PUSH_FULL] !== 1'b1) fail("a push into a full queue left PUSH_FULL clear");
          write_word(ADDR_STATUS, 32'h1 << PUSH_FULL);
        end else begin
          if (queue_state[11:8] != 4'(previous[11:8] + 1) || count > previous[20:16] + 1) fail($sformatf("a push moved QUEUE from %08x to %08x", previous, queue_state));
        end
      end
      if (full_pushes < 2) fail("the queue never became full");
      for (int i = 0; i < 16; i++) begin
        write_word(ADDR_MODEL + 12'(64 * i + 4), 32'h0000_0002, SLVERR);
      end

      step = "strobes on commands";
      write_word(ADDR_CTRL, 32'h3);
      tick(8);
      read_word(ADDR_QUEUE, previous);
      write_word(ADDR_STATUS, 32'h1 << PUSH_FULL, OKAY, 4'b1101);
      expect_word(ADDR_STATUS, 32'h1 << PUSH_FULL, "PUSH_FULL after a clear with its byte strobe low", 32'h1 << PUSH_FULL);
      write_word(ADDR_CTRL, 32'h3, OKAY, 4'b1110);
      expect_word(ADDR_QUEUE, previous, "QUEUE after a push with its byte strobe low");
      expect_word(ADDR_CTRL, 32'h1, "CTRL after a write with its byte strobe low");

      step = "interrupt";
      write_word(ADDR_IRQ_ENABLE, 32'h1 << PUSH_FULL);
      ctl_tick(3);
      if (cfg_irq !== 1'b1) fail("cfg_irq low with PUSH_FULL set and enabled");
      write_word(ADDR_STATUS, 32'h0);
      ctl_tick(3);
      if (cfg_irq !== 1'b1) fail("writing 0 to STATUS cleared PUSH_FULL");
      write_word(ADDR_IRQ_ENABLE, 32'h1 << SPEC_DONE);
      ctl_tick(3);
      if (cfg_irq !== 1'b0) fail("cfg_irq high with only a clear bit enabled");
      write_word(ADDR_IRQ_ENABLE, 32'h1 << PUSH_FULL);
      write_word(ADDR_STATUS, 32'h1 << PUSH_FULL);
      ctl_tick(3);
      if (cfg_irq !== 1'b0) fail("cfg_irq high after PUSH_FULL was cleared");
      write_word(ADDR_IRQ_ENABLE, 32'h0);

      step = "coefficient write while flushing";
      stop_run();
      read_word(ADDR_STATUS, status);
      read_word(ADDR_COEFF + 12'h3F0, previous);
      write_word(ADDR_COEFF + 12'h3F0, ~previous, status[FLUSHING] ? SLVERR : OKAY);
      if (!status[FLUSHING]) fail($sformatf("STATUS reads %08x just after RUN was cleared, expected FLUSHING", status));
      expect_word(ADDR_COEFF + 12'h3F0, previous, "a coefficient word after a write while flushing");
      wait_idle();
      write_word(ADDR_COEFF + 12'h3F0, ~previous);
      expect_word(ADDR_COEFF + 12'h3F0, ~previous, "a coefficient word written while idle");

      // a set and a clear of SPEC_DONE in one cycle, swept over the packets of the workload case
      step = "sticky set against clear";
      hook = HOOK_SET_WINS;
      run_phase(0);
      hook = HOOK_NONE;
    endtask

    // the next transfer is presented in the cycle after the last one's handshake
    static task back_to_back();
      logic [11:0] addresses [6];
      logic [31:0] values [6];
      int next;
      int answered;
      logic [31:0] data;
      addresses = '{ADDR_XSHIFT, ADDR_MODEL + 12'h080, ADDR_COEFF + 12'h084, ADDR_XSHIFT, 12'h0, ADDR_MODEL + 12'h084};
      addresses[4] = tracker_address(0, 1, 0);
      values = '{32'h0000_0011, 32'hCAFE_0001, 32'hCAFE_0002, 32'h0000_0012, 32'hCAFE_0003, 32'hCAFE_0004};
      axi_lock();
      ctl_tick();
      next = 0;
      answered = 0;
      cfg_bready = 1'b1;
      cfg_awaddr = addresses[0];
      cfg_wdata = values[0];
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      for (int waited = 0; waited < 600 && answered < 6; waited++) begin
        ctl_tick();
        if (cfg_bvalid === 1'b1) begin
          if (cfg_bresp !== OKAY) fail("a back-to-back write answered with an error");
          answered++;
        end
        if (cfg_awvalid && cfg_awready === 1'b1) begin
          next++;
          if (next < 6) begin
            cfg_awaddr = addresses[next];
            cfg_wdata = values[next];
          end else begin
            cfg_awvalid = 1'b0;
            cfg_wvalid = 1'b0;
          end
        end
      end
      cfg_bready = 1'b0;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      if (answered != 6) fail($sformatf("%0d of 6 back-to-back writes answered", answered));

      // reads back-to-back
      next = 0;
      answered = 0;
      cfg_rready = 1'b1;
      cfg_araddr = addresses[1];
      cfg_arvalid = 1'b1;
      for (int waited = 0; waited < 600 && answered < 5; waited++) begin
        ctl_tick();
        if (cfg_rvalid === 1'b1) begin
          if (cfg_rresp !== OKAY || cfg_rdata !== values[answered + 1]) begin
            fail($sformatf("back-to-back read %0d returned %08x, expected %08x", answered, cfg_rdata, values[answered + 1]));
          end
          answered++;
        end
        if (cfg_arvalid && cfg_arready === 1'b1) begin
          next++;
          if (next < 5) cfg_araddr = addresses[next + 1];
          else cfg_arvalid = 1'b0;
        end
      end
      cfg_rready = 1'b0;
      cfg_arvalid = 1'b0;
      ctl_tick();
      axi_unlock();
      if (answered != 5) fail($sformatf("%0d of 5 back-to-back reads answered", answered));
    endtask

    // bready and rready held low; a read waits behind the held write response
    static task held_responses();
      bit read_accepted;
      bit b_seen;
      logic [31:0] data;
      axi_lock();
      ctl_tick();
      cfg_awaddr = ADDR_MODEL + 12'h088;
      cfg_wdata = 32'hBEEF_0088;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      do ctl_tick(); while (cfg_awready !== 1'b1);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_araddr = ADDR_MODEL + 12'h088;
      cfg_arvalid = 1'b1;
      read_accepted = 1'b0;
      b_seen = 1'b0;
      repeat (12) begin
        ctl_tick();
        if (cfg_bvalid === 1'b1) b_seen = 1'b1;
        if (cfg_arready === 1'b1 && cfg_arvalid) read_accepted = 1'b1;
      end
      if (!b_seen) fail("no write response within 12 cycles");
      cfg_bready = 1'b1;
      do ctl_tick(); while (cfg_bvalid !== 1'b1);
      cfg_bready = 1'b0;
      if (read_accepted) fail("a read was accepted while a write response waited");
      while (!read_accepted) begin
        ctl_tick();
        if (cfg_arready === 1'b1) read_accepted = 1'b1;
      end
      cfg_arvalid = 1'b0;
      repeat (12) ctl_tick();
      if (cfg_rvalid !== 1'b1) fail("no read response within 12 cycles");
      cfg_rready = 1'b1;
      do ctl_tick(); while (cfg_rvalid !== 1'b1);
      data = cfg_rdata;
      cfg_rready = 1'b0;
      ctl_tick();
      axi_unlock();
      if (data !== 32'hBEEF_0088) fail($sformatf("the held read returned %08x", data));
    endtask

    // one channel four cycles ahead of the other; nothing may be accepted until both are valid, and a read
    // that waits meanwhile is served
    static task apart_write(input bit data_first);
      logic [31:0] value;
      bit read_done;
      axi_lock();
      ctl_tick();
      cfg_awaddr = ADDR_XSHIFT;
      cfg_wdata = data_first ? 32'h0000_000A : 32'h0000_000B;
      cfg_wstrb = 4'hF;
      if (data_first) cfg_wvalid = 1'b1;
      else cfg_awvalid = 1'b1;
      cfg_araddr = ADDR_FFT_SHIFT;
      cfg_arvalid = 1'b1;
      cfg_rready = 1'b1;
      read_done = 1'b0;
      repeat (6) begin
        ctl_tick();
        if (cfg_arvalid && cfg_arready === 1'b1) cfg_arvalid = 1'b0;
        if (cfg_rvalid === 1'b1) begin
          read_done = 1'b1;
          cfg_rready = 1'b0;
        end
      end
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b0;
      if (!read_done) fail("a read was not served while only one write channel was valid");
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      do ctl_tick(); while (cfg_awready !== 1'b1);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b1;
      do ctl_tick(); while (cfg_bvalid !== 1'b1);
      cfg_bready = 1'b0;
      axi_unlock();
      expect_word(ADDR_XSHIFT, data_first ? 32'h0000_000A : 32'h0000_000B, "XSHIFT after a write with its channels apart");
    endtask

  endclass

  // The sign-off allows twelve runs, so one run can play several tests in turn (+test=flush,integ). Each test
  // starts with its own resets.
  initial begin
    string names [$];
    int first;
    bit known;
    void'($value$plusargs("test=%s", test_name));
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (names[n]) begin
      known = 1'b1;
      case (names[n])
        "workload": bench::run_workload();
        "segments": bench::run_segments();
        "tones": bench::run_tones();
        "axil": bench::run_axil();
        "gaps": bench::run_gaps();
        "backpressure": bench::run_backpressure();
        "resets": bench::run_resets();
        "reset_min": bench::run_reset_min();
        "flush": bench::run_case("flush");
        "integ": bench::run_case("integ");
        "fullscale": bench::run_case("fullscale");
        "overflow": bench::run_overflow();
        "pause": bench::run_pause();
        default: known = 1'b0;
      endcase
      if (!known) fail({"unknown test '", names[n], "'"});
    end
    bench::finish_run();
  end

endmodule
