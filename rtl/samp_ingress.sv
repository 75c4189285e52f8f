module samp_ingress #(
  parameter int FLUSH_DRAIN = 96
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] samp_tdata,
  input  logic       samp_tvalid,
  output logic       samp_tready,
  input  logic       cfg_run,
  input  logic       model_active,
  output logic       beat_valid,
  output logic       beat_flush,
  output logic [3:0] beat_a,
  output logic [3:0] beat_b,
  output logic       dp_start,
  output logic       running,
  output logic       flushing,
  output logic       wait_model,
  output logic       flush_end
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] FLUSHING = 2'd2;

  localparam int FLUSH_PAIRS = 256;

  // the last flush pair leaves the rotators six cycles after it leaves the beat register
  localparam int DRAIN_COUNT = FLUSH_DRAIN + 6;
  localparam int DRAIN_WIDTH = 10;

  logic [1:0] state_q;
  logic [1:0] state_next;
  logic       tready_q;
  logic       accept;
  logic       flush_phase_q;
  logic [8:0] flush_count_q;
  logic       flush_issue;
  logic       flush_last;
  logic       draining_q;
  logic [DRAIN_WIDTH-1:0] drain_q;
  logic       drain_done;
  logic       start;
  logic       stop;

  assign accept = samp_tvalid && tready_q;
  assign start = (state_q == IDLE) && cfg_run;
  assign stop = (state_q == RUNNING) && !cfg_run;

  // flush pairs every second cycle
  assign flush_issue = (state_q == FLUSHING) && !draining_q && flush_phase_q;
  assign flush_last = flush_issue && (flush_count_q == 9'(FLUSH_PAIRS - 1));
  assign drain_done = draining_q && (drain_q == DRAIN_WIDTH'(1));

  always_comb begin
    state_next = state_q;
    if (start) begin
      state_next = RUNNING;
    end
    if (stop) begin
      state_next = FLUSHING;
    end
    if (drain_done) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      dp_start <= 1'b0;
      flush_end <= 1'b0;
    end else begin
      state_q <= state_next;
      dp_start <= start;
      flush_end <= drain_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_phase_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      if (stop) begin
        flush_phase_q <= 1'b0;
      end else if (state_q == FLUSHING) begin
        flush_phase_q <= !flush_phase_q;
      end
      if (flush_last) begin
        draining_q <= 1'b1;
      end else if (drain_done) begin
        draining_q <= 1'b0;
      end
    end
  end

  // flush pair count and drain timer
  logic flush_clk;
  logic drain_clk;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  clock_gate u_flush_gate (
    .clk(clk),
    .en(stop || flush_issue || !rst_n),
    .test_en(scan_en),
    .gclk(flush_clk)
  );

  clock_gate u_drain_gate (
    .clk(clk),
    .en(flush_last || (draining_q && !drain_done) || !rst_n),
    .test_en(scan_en),
    .gclk(drain_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= '0;
    end else if (stop) begin
      flush_count_q <= '0;
    end else begin
      flush_count_q <= flush_count_q + 9'd1;
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (flush_last) begin
      drain_q <= DRAIN_WIDTH'(DRAIN_COUNT);
    end else begin
      drain_q <= drain_q - DRAIN_WIDTH'(1);
    end
  end

  // ready never follows an accepted beat, and the first beat waits for a model record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (state_q == RUNNING) && cfg_run && model_active && !accept;
    end
  end

  assign samp_tready = tready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_flush <= 1'b0;
      beat_a <= '0;
      beat_b <= '0;
    end else begin
      beat_valid <= accept || flush_issue;
      beat_flush <= flush_issue;
      beat_a <= accept ? samp_tdata[3:0] : 4'd0;
      beat_b <= accept ? samp_tdata[7:4] : 4'd0;
    end
  end

  assign running = (state_q == RUNNING);
  assign flushing = (state_q == FLUSHING);
  assign wait_model = (state_q == RUNNING) && !model_active;

endmodule
