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
      fft_shift <= 8'hFF;
      xshift <= 5'd0;
      integ_frames <= 16'd1;
      tone_interval <= 24'h010000;
      irq_enable <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        CTRL[11:2]: begin
          run <= lanes[0] ? reg_wdata[0] : run;
        end
        FFT_SHIFT[11:2]: begin
          fft_shift <= fft_shift & ~lanes[7:0] | reg_wdata[7:0] & lanes[7:0];
        end
        XSHIFT[11:2]: begin
          xshift <= xshift & ~lanes[4:0] | reg_wdata[4:0] & lanes[4:0];
        end
        INTEG_FRAMES[11:2]: begin
          integ_frames <= integ_frames & ~lanes[15:0] | reg_wdata[15:0] & lanes[15:0];
        end
        TONE_INTERVAL[11:2]: begin
          tone_interval <= tone_interval & ~lanes[23:0] | reg_wdata[23:0] & lanes[23:0];
        end
        IRQ_ENABLE[11:2]: begin
          irq_enable <= irq_enable & ~lanes[11:2] | reg_wdata[11:2] & lanes[11:2];
        end
        default: begin
        end
      endcase
    end
  end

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

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          freq_q <= '0;
        end else if (load_freq) begin
          freq_q <= freq_q & ~lanes | reg_wdata & lanes;
        end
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
        CONFIG[11:2]: reg_rdata = {24'd0, 4'd0, 4'(TONE_TRACKERS)};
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
