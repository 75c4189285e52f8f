module tone_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              dp_start,
  input  logic [31:0]       cfg_freq,
  input  logic              in_used,
  input  logic              in_first,
  input  logic              in_last,
  input  logic signed [4:0] in_i,
  input  logic signed [4:0] in_q,
  output logic [31:0]       res_i,
  output logic [31:0]       res_q,
  output logic              done
);

  // frequency latched at the start
  logic        freq_clk;
  logic [31:0] freq_q;

  clock_gate u_freq_gate (
    .clk(clk),
    .en(dp_start),
    .test_en(scan_en),
    .gclk(freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_q <= '0;
    end else begin
      freq_q <= cfg_freq;
    end
  end

  // oscillator
  logic        oscillator_clk;
  logic [31:0] psi_q;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  clock_gate u_oscillator_gate (
    .clk(clk),
    .en(dp_start || in_used || !rst_n),
    .test_en(scan_en),
    .gclk(oscillator_clk)
  );

  always_ff @(posedge oscillator_clk or negedge rst_n) begin
    if (!rst_n) begin
      psi_q <= '0;
    end else if (dp_start) begin
      psi_q <= '0;
    end else begin
      psi_q <= psi_q + freq_q;
    end
  end

  logic [7:0]        table_index;
  logic signed [5:0] cosine;
  logic signed [5:0] sine;

  assign table_index = psi_q[31:24];

  sincos_table u_table (
    .index(table_index),
    .cosine(cosine),
    .sine(sine)
  );

  logic              used_1_q;
  logic              first_1_q;
  logic              last_1_q;
  logic signed [4:0] sample_i_1_q;
  logic signed [4:0] sample_q_1_q;
  logic signed [5:0] cosine_1_q;
  logic signed [5:0] sine_1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_1_q <= 1'b0;
      first_1_q <= 1'b0;
      last_1_q <= 1'b0;
      sample_i_1_q <= '0;
      sample_q_1_q <= '0;
      cosine_1_q <= '0;
      sine_1_q <= '0;
    end else begin
      used_1_q <= in_used;
      first_1_q <= in_first;
      last_1_q <= in_last;
      sample_i_1_q <= in_i;
      sample_q_1_q <= in_q;
      cosine_1_q <= cosine;
      sine_1_q <= sine;
    end
  end

  // mixer
  logic               used_2_q;
  logic               first_2_q;
  logic               last_2_q;
  logic signed [10:0] mix_i_2_q;
  logic signed [10:0] mix_q_2_q;
  logic signed [10:0] mix_i;
  logic signed [10:0] mix_q;

  assign mix_i = sample_i_1_q * cosine_1_q + sample_q_1_q * sine_1_q;
  assign mix_q = sample_q_1_q * cosine_1_q - sample_i_1_q * sine_1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_2_q <= 1'b0;
      first_2_q <= 1'b0;
      last_2_q <= 1'b0;
      mix_i_2_q <= '0;
      mix_q_2_q <= '0;
    end else begin
      used_2_q <= used_1_q;
      first_2_q <= first_1_q;
      last_2_q <= last_1_q;
      mix_i_2_q <= mix_i;
      mix_q_2_q <= mix_q;
    end
  end

  // accumulators, written by the first sample of an interval
  logic [31:0] acc_i_q;
  logic [31:0] acc_q_q;
  logic [31:0] mix_i_wide;
  logic [31:0] mix_q_wide;
  logic        done_q;

  assign mix_i_wide = 32'(mix_i_2_q);
  assign mix_q_wide = 32'(mix_q_2_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= used_2_q && last_2_q;
    end
  end

  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk(clk),
    .en(used_2_q || !rst_n),
    .test_en(scan_en),
    .gclk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i_q <= '0;
      acc_q_q <= '0;
    end else begin
      acc_i_q <= first_2_q ? mix_i_wide : acc_i_q + mix_i_wide;
      acc_q_q <= first_2_q ? mix_q_wide : acc_q_q + mix_q_wide;
    end
  end

  // result buffer, cleared at the start
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .en(done_q || dp_start),
    .test_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= '0;
      res_q <= '0;
    end else if (dp_start) begin
      res_i <= '0;
      res_q <= '0;
    end else begin
      res_i <= acc_i_q;
      res_q <= acc_q_q;
    end
  end

  assign done = done_q;

endmodule
