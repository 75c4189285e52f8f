module cfg_regs #(
  parameter int TONE_TRACKERS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_write,
  input  logic             reg_read,
  input  logic [11:2]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_wstrb,
  output logic [31:0]      reg_rdata,

  input  logic [11:0]      status,
  input  logic [3:0]       queue_head,
  input  logic [3:0]       queue_tail,
  input  logic [4:0]       queue_count,
  input  logic [31:0]      overrun_count,
  input  logic [31:0]      discard_count,
  input  logic [31:0]      frame_count,
  input  logic [31:0]      spec_count,
  input  logic [7:0][31:0] res_i,
  input  logic [7:0][31:0] res_q,
  input  logic [7:0][31:0] res_seq,

  output logic             run,
  output logic             push,
  output logic [7:0]       fft_shift,
  output logic [4:0]       xshift,
  output logic [15:0]      integ_frames,
  output logic [23:0]      tone_interval,
  output logic [7:0][31:0] freq,
  output logic [11:2]      status_clear,
  output logic             irq
);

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

  logic [11:2] irq_enable;
  logic [31:0] lanes;

  assign lanes = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (reg_write && reg_addr == CTRL[11:2] && lanes[0]) begin
      run <= reg_wdata[0];
    end
  end

  // each setting loads through one clock gate per byte lane
  localparam logic [7:0] FFT_SHIFT_RESET = 8'hFF;
  localparam logic [15:0] INTEG_FRAMES_RESET = 16'd1;
  localparam logic [23:0] TONE_INTERVAL_RESET = 24'h010000;

  logic write_fft_shift;
  logic write_xshift;
  logic write_integ_frames;
  logic write_tone_interval;
  logic write_irq_enable;

  assign write_fft_shift = reg_write && reg_addr == FFT_SHIFT[11:2];
  assign write_xshift = reg_write && reg_addr == XSHIFT[11:2];
  assign write_integ_frames = reg_write && reg_addr == INTEG_FRAMES[11:2];
  assign write_tone_interval = reg_write && reg_addr == TONE_INTERVAL[11:2];
  assign write_irq_enable = reg_write && reg_addr == IRQ_ENABLE[11:2];

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  logic fft_shift_clk;
  logic xshift_clk;

  clock_gate u_fft_shift_gate (
    .clk(clk),
    .en((write_fft_shift && reg_wstrb[0]) || !rst_n),
    .test_en(scan_en),
    .gclk(fft_shift_clk)
  );

  clock_gate u_xshift_gate (
    .clk(clk),
    .en((write_xshift && reg_wstrb[0]) || !rst_n),
    .test_en(scan_en),
    .gclk(xshift_clk)
  );

  always_ff @(posedge fft_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_shift <= FFT_SHIFT_RESET;
    end else begin
      fft_shift <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge xshift_clk or negedge rst_n) begin
    if (!rst_n) begin
      xshift <= 5'd0;
    end else begin
      xshift <= reg_wdata[4:0];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_integ_frames
    logic       lane_clk;
    logic [7:0] lane_q;

    clock_gate u_lane_gate (
      .clk(clk),
      .en((write_integ_frames && reg_wstrb[lane]) || !rst_n),
      .test_en(scan_en),
      .gclk(lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= INTEG_FRAMES_RESET[8*lane +: 8];
      end else begin
        lane_q <= reg_wdata[8*lane +: 8];
      end
    end

    assign integ_frames[8*lane +: 8] = lane_q;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_tone_interval
    logic       lane_clk;
    logic [7:0] lane_q;

    clock_gate u_lane_gate (
      .clk(clk),
      .en((write_tone_interval && reg_wstrb[lane]) || !rst_n),
      .test_en(scan_en),
      .gclk(lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= TONE_INTERVAL_RESET[8*lane +: 8];
      end else begin
        lane_q <= reg_wdata[8*lane +: 8];
      end
    end

    assign tone_interval[8*lane +: 8] = lane_q;
  end

  // IRQ_ENABLE holds bits 7:2 in lane 0 and bits 11:8 in lane 1
  logic        irq_low_clk;
  logic        irq_high_clk;
  logic [7:2]  irq_low_q;
  logic [11:8] irq_high_q;

  clock_gate u_irq_low_gate (
    .clk(clk),
    .en((write_irq_enable && reg_wstrb[0]) || !rst_n),
    .test_en(scan_en),
    .gclk(irq_low_clk)
  );

  clock_gate u_irq_high_gate (
    .clk(clk),
    .en((write_irq_enable && reg_wstrb[1]) || !rst_n),
    .test_en(scan_en),
    .gclk(irq_high_clk)
  );

  always_ff @(posedge irq_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_low_q <= '0;
    end else begin
      irq_low_q <= reg_wdata[7:2];
    end
  end

  always_ff @(posedge irq_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_high_q <= '0;
    end else begin
      irq_high_q <= reg_wdata[11:8];
    end
  end

  assign irq_enable = {irq_high_q, irq_low_q};

  // revision code, from tie cells that a metal-only change can rewire
  logic [3:0] revision;

  rev_code #(
    .CODE(4'd0)
  ) u_rev (
    .code(revision)
  );

  // push and status clears last one control cycle
  logic clear;
  logic [11:8] clear_high;
  logic [5:2] clear_low;

  assign clear = reg_write && reg_addr == STATUS[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      clear_high <= '0;
      clear_low <= '0;
    end else begin
      push <= reg_write && reg_addr == CTRL[11:2] && reg_wstrb[0] && reg_wdata[1];
      clear_high <= clear ? reg_wdata[11:8] & lanes[11:8] : 4'd0;
      clear_low <= clear ? reg_wdata[5:2] & lanes[5:2] : 4'd0;
    end
  end

  // the overflow bits [7:6] have no flag in the base revision
  assign status_clear = {clear_high, 2'b00, clear_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status[11:2] & irq_enable);
    end
  end

  // tone trackers, slot 4s+t
  logic [7:0][31:0] hold_q;
  logic [7:0][31:0] hold_seq;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    if (slot % 4 < TONE_TRACKERS) begin : g_present
      logic load_freq;
      logic load_hold;
      logic hold_clk;
      logic [31:0] freq_q;
      logic [31:0] held_q;
      logic [31:0] held_seq;

      assign load_freq = reg_write && reg_addr == 10'h040 + 10'(slot * 4);
      assign load_hold = reg_read && reg_addr == 10'h041 + 10'(slot * 4);

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic       lane_clk;
        logic [7:0] lane_q;

        clock_gate u_lane_gate (
          .clk(clk),
          .en((load_freq && reg_wstrb[lane]) || !rst_n),
          .test_en(scan_en),
          .gclk(lane_clk)
        );

        always_ff @(posedge lane_clk or negedge rst_n) begin
          if (!rst_n) begin
            lane_q <= '0;
          end else begin
            lane_q <= reg_wdata[8*lane +: 8];
          end
        end

        assign freq_q[8*lane +: 8] = lane_q;
      end

      // results are read rarely, so the hold bank runs on a gated clock
      clock_gate u_hold_gate (
        .clk(clk),
        .en(load_hold),
        .test_en(scan_en),
        .gclk(hold_clk)
      );

      always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
          held_q <= '0;
          held_seq <= '0;
        end else begin
          held_q <= res_q[slot];
          held_seq <= res_seq[slot];
        end
      end

      assign freq[slot] = freq_q;
      assign hold_q[slot] = held_q;
      assign hold_seq[slot] = held_seq;
    end else begin : g_absent
      assign freq[slot] = '0;
      assign hold_q[slot] = '0;
      assign hold_seq[slot] = '0;
    end
  end

  // read
  logic [2:0] slot;
  logic present;

  assign slot = reg_addr[6:4];
  assign present = int'(reg_addr[5:4]) < TONE_TRACKERS;

  always_comb begin
    reg_rdata = '0;
    if (reg_addr[11:7] == 5'b00010) begin
      if (present) begin
        case (reg_addr[3:2])
          2'd0: reg_rdata = freq[slot];
          2'd1: reg_rdata = res_i[slot];
          2'd2: reg_rdata = hold_q[slot];
          default: reg_rdata = hold_seq[slot];
        endcase
      end
    end else begin
      case (reg_addr)
        CTRL[11:2]: reg_rdata = {31'd0, run};
        FFT_SHIFT[11:2]: reg_rdata = {24'd0, fft_shift};
        XSHIFT[11:2]: reg_rdata = {27'd0, xshift};
        INTEG_FRAMES[11:2]: reg_rdata = {16'd0, integ_frames};
        TONE_INTERVAL[11:2]: reg_rdata = {8'd0, tone_interval};
        IRQ_ENABLE[11:2]: reg_rdata = {20'd0, irq_enable, 2'd0};
        CONFIG[11:2]: reg_rdata = {24'd0, revision, 4'(TONE_TRACKERS)};
        STATUS[11:2]: reg_rdata = {20'd0, status};
        QUEUE[11:2]: reg_rdata = {11'd0, queue_count, 4'd0, queue_tail, 4'd0, queue_head};
        OVERRUN_COUNT[11:2]: reg_rdata = overrun_count;
        DISCARD_COUNT[11:2]: reg_rdata = discard_count;
        FRAME_COUNT[11:2]: reg_rdata = frame_count;
        SPEC_COUNT[11:2]: reg_rdata = spec_count;
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
