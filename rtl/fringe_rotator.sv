module fringe_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_flush,
  input  logic              in_zero,
  input  logic              in_switch,
  input  logic [3:0]        in_sample,
  input  logic              model_load,
  input  logic [31:0]       shadow_phase,
  input  logic [59:0]       shadow_rate,
  input  logic [15:0]       shadow_accel,
  output logic              out_valid,
  output logic              out_flush,
  output logic              out_zero,
  output logic signed [4:0] out_i,
  output logic signed [4:0] out_q
);

  // phase, rate and acceleration
  logic [59:0] phase_q;
  logic [59:0] rate_q;
  logic [15:0] accel_q;
  logic [59:0] accel_wide;
  logic        load;
  logic        step;

  // the last sample of a segment uses the old phase, and its step is replaced by the load
  assign load = model_load || (in_valid && in_switch);
  assign step = in_valid && !in_flush;
  assign accel_wide = {{44{accel_q[15]}}, accel_q};

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  logic phase_clk;

  clock_gate u_phase_gate (
    .clk(clk),
    .en(load || step || !rst_n),
    .test_en(scan_en),
    .gclk(phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      rate_q <= '0;
    end else if (load) begin
      phase_q <= {shadow_phase, 28'd0};
      rate_q <= shadow_rate;
    end else begin
      phase_q <= phase_q + rate_q;
      rate_q <= rate_q + accel_wide;
    end
  end

  logic accel_clk;

  clock_gate u_accel_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(accel_clk)
  );

  always_ff @(posedge accel_clk or negedge rst_n) begin
    if (!rst_n) begin
      accel_q <= '0;
    end else begin
      accel_q <= shadow_accel;
    end
  end

  // table lookup
  logic [7:0]        table_index;
  logic signed [5:0] cosine;
  logic signed [5:0] sine;

  assign table_index = phase_q[59:52];

  sincos_table u_table (
    .index(table_index),
    .cosine(cosine),
    .sine(sine)
  );

  // sign and magnitude to +-1, +-3, or 0 for filled and flush samples
  function automatic logic signed [2:0] level(input logic magnitude, input logic negative, input logic blank);
    logic signed [2:0] value;
    if (blank) begin
      value = 3'sd0;
    end else if (negative) begin
      value = magnitude ? -3'sd3 : -3'sd1;
    end else begin
      value = magnitude ? 3'sd3 : 3'sd1;
    end
    return value;
  endfunction

  logic              valid_1_q;
  logic              flush_1_q;
  logic              zero_1_q;
  logic signed [2:0] sample_i_1_q;
  logic signed [2:0] sample_q_1_q;
  logic signed [5:0] cosine_1_q;
  logic signed [5:0] sine_1_q;
  logic              blank;

  assign blank = in_zero || in_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      flush_1_q <= 1'b0;
      zero_1_q <= 1'b0;
      sample_i_1_q <= '0;
      sample_q_1_q <= '0;
      cosine_1_q <= '0;
      sine_1_q <= '0;
    end else begin
      valid_1_q <= in_valid;
      flush_1_q <= in_flush;
      zero_1_q <= in_zero;
      sample_i_1_q <= level(in_sample[0], in_sample[1], blank);
      sample_q_1_q <= level(in_sample[2], in_sample[3], blank);
      cosine_1_q <= cosine;
      sine_1_q <= sine;
    end
  end

  // complex product with the rounding offset
  logic              valid_2_q;
  logic              flush_2_q;
  logic              zero_2_q;
  logic signed [9:0] product_i_2_q;
  logic signed [9:0] product_q_2_q;
  logic signed [9:0] product_i;
  logic signed [9:0] product_q;

  assign product_i = sample_i_1_q * cosine_1_q + sample_q_1_q * sine_1_q + 10'sd4;
  assign product_q = sample_q_1_q * cosine_1_q - sample_i_1_q * sine_1_q + 10'sd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2_q <= 1'b0;
      flush_2_q <= 1'b0;
      zero_2_q <= 1'b0;
      product_i_2_q <= '0;
      product_q_2_q <= '0;
    end else begin
      valid_2_q <= valid_1_q;
      flush_2_q <= flush_1_q;
      zero_2_q <= zero_1_q;
      product_i_2_q <= product_i;
      product_q_2_q <= product_q;
    end
  end

  // scale by 1/8 and saturate to +-15
  function automatic logic signed [4:0] scale(input logic signed [9:0] product);
    logic signed [6:0] shifted;
    logic signed [4:0] value;
    shifted = 7'(product >>> 3);
    if (shifted > 7'sd15) begin
      value = 5'sd15;
    end else if (shifted < -7'sd15) begin
      value = -5'sd15;
    end else begin
      value = 5'(shifted);
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flush <= 1'b0;
      out_zero <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_2_q;
      out_flush <= flush_2_q;
      out_zero <= zero_2_q;
      out_i <= scale(product_i_2_q);
      out_q <= scale(product_q_2_q);
    end
  end

endmodule
