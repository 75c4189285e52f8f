module tone_bank #(
  parameter int TONE_TRACKERS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  dp_start,
  input  logic [23:0]                           cfg_tone_interval,
  input  logic [2*TONE_TRACKERS-1:0][31:0]      cfg_freq,
  input  logic                                  a_valid,
  input  logic                                  a_flush,
  input  logic                                  a_zero,
  input  logic signed [4:0]                     a_i,
  input  logic signed [4:0]                     a_q,
  input  logic                                  b_valid,
  input  logic                                  b_flush,
  input  logic                                  b_zero,
  input  logic signed [4:0]                     b_i,
  input  logic signed [4:0]                     b_q,
  output logic [2*TONE_TRACKERS-1:0][31:0]      res_i,
  output logic [2*TONE_TRACKERS-1:0][31:0]      res_q,
  output logic [2*TONE_TRACKERS-1:0][31:0]      res_seq,
  output logic                                  tone_ready
);

  // interval length latched at the start, zero runs as one
  logic        interval_clk;
  logic [23:0] interval_setting;
  logic [23:0] interval_q;
  logic        interval_one_q;

  assign interval_setting = (cfg_tone_interval == 24'd0) ? 24'd1 : cfg_tone_interval;

  clock_gate u_interval_gate (
    .clk(clk),
    .en(dp_start),
    .test_en(scan_en),
    .gclk(interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_q <= 24'd1;
      interval_one_q <= 1'b1;
    end else begin
      interval_q <= interval_setting;
      interval_one_q <= (interval_setting == 24'd1);
    end
  end

  logic [1:0]              station_valid;
  logic [1:0]              station_flush;
  logic [1:0]              station_zero;
  logic [1:0][4:0]         station_i;
  logic [1:0][4:0]         station_q;
  logic [1:0]              station_done;

  assign station_valid = {b_valid, a_valid};
  assign station_flush = {b_flush, a_flush};
  assign station_zero = {b_zero, a_zero};
  assign station_i = {b_i, a_i};
  assign station_q = {b_q, a_q};

  for (genvar station = 0; station < 2; station++) begin : g_station

    // a station starts at its first sample that is not zero-filled
    logic        started_q;
    logic        used;
    logic [23:0] remaining_q;
    logic        first_q;
    logic        last_q;

    assign used = station_valid[station] && !station_flush[station] && (started_q || !station_zero[station]);

    // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
    // and a register behind a closed gate would keep its start value
    logic count_clk;

    clock_gate u_count_gate (
      .clk(clk),
      .en(dp_start || used || !rst_n),
      .test_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        started_q <= 1'b0;
        remaining_q <= '0;
        first_q <= 1'b1;
        last_q <= 1'b0;
      end else if (dp_start) begin
        started_q <= 1'b0;
        remaining_q <= interval_setting;
        first_q <= 1'b1;
        last_q <= (interval_setting == 24'd1);
      end else begin
        started_q <= 1'b1;
        if (last_q) begin
          remaining_q <= interval_q;
          first_q <= 1'b1;
          last_q <= interval_one_q;
        end else begin
          remaining_q <= remaining_q - 24'd1;
          first_q <= 1'b0;
          last_q <= (remaining_q == 24'd2);
        end
      end
    end

    logic [TONE_TRACKERS-1:0] tracker_done;

    for (genvar tracker = 0; tracker < TONE_TRACKERS; tracker++) begin : g_tracker
      tone_tracker u_tracker (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .dp_start(dp_start),
        .cfg_freq(cfg_freq[station*TONE_TRACKERS+tracker]),
        .in_used(used),
        .in_first(first_q),
        .in_last(last_q),
        .in_i(station_i[station]),
        .in_q(station_q[station]),
        .res_i(res_i[station*TONE_TRACKERS+tracker]),
        .res_q(res_q[station*TONE_TRACKERS+tracker]),
        .done(tracker_done[tracker])
      );
    end

    // completed intervals since the start, one count for all trackers of the station
    logic        seq_clk;
    logic [31:0] seq_q;

    clock_gate u_seq_gate (
      .clk(clk),
      .en(station_done[station] || dp_start),
      .test_en(scan_en),
      .gclk(seq_clk)
    );

    always_ff @(posedge seq_clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_q <= '0;
      end else if (dp_start) begin
        seq_q <= '0;
      end else begin
        seq_q <= seq_q + 32'd1;
      end
    end

    assign station_done[station] = |tracker_done;

    for (genvar tracker = 0; tracker < TONE_TRACKERS; tracker++) begin : g_seq
      assign res_seq[station*TONE_TRACKERS+tracker] = seq_q;
    end

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= |station_done;
    end
  end

endmodule
