module cross_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dp_start,
  input  logic [4:0]         cfg_xshift,
  input  logic               in_valid,
  input  logic               in_station,
  input  logic [7:0]         in_index,
  input  logic               in_drop,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               prod_valid,
  output logic [7:0]         prod_chan,
  output logic               prod_last,
  output logic               prod_drop,
  output logic signed [31:0] prod_re,
  output logic signed [31:0] prod_im
);

  logic               shift_clk;
  logic               hold_clk;
  logic               operand_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               output_clk;
  logic [4:0]         xshift_q;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic               pair;

  logic [2:0]         valid_q;
  logic [7:0]         operand_index;
  logic               operand_drop;
  logic [7:0]         product_index;
  logic               product_drop;
  logic [7:0]         sum_index;
  logic               sum_drop;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [7:0]  b_i_high;
  logic signed [8:0]  b_i_low;
  logic signed [7:0]  b_q_high;
  logic signed [8:0]  b_q_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [24:0] iq_low;
  logic signed [32:0] round_term;
  logic signed [32:0] re_full;
  logic signed [32:0] im_full;
  logic signed [31:0] re_scaled;
  logic signed [31:0] im_scaled;

  clock_gate u_shift_gate (
    .clk(clk),
    .en(dp_start),
    .test_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      xshift_q <= '0;
    end else begin
      xshift_q <= cfg_xshift;
    end
  end

  // A waits for B of the same position
  assign pair = in_valid && in_station;

  clock_gate u_hold_gate (
    .clk(clk),
    .en(in_valid && !in_station),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_i <= in_i;
    held_q <= in_q;
  end

  // operands
  clock_gate u_operand_gate (
    .clk(clk),
    .en(pair),
    .test_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_i <= held_i;
    a_q <= held_q;
    b_i <= in_i;
    b_q <= in_q;
    operand_index <= in_index;
    operand_drop <= in_drop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], pair};
    end
  end

  // half products, B split into a signed high and an unsigned low byte
  assign b_i_high = b_i[15:8];
  assign b_i_low = {1'b0, b_i[7:0]};
  assign b_q_high = b_q[15:8];
  assign b_q_low = {1'b0, b_q[7:0]};

  clock_gate u_product_gate (
    .clk(clk),
    .en(valid_q[0]),
    .test_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii_high <= a_i * b_i_high;
    ii_low <= a_i * b_i_low;
    qq_high <= a_q * b_q_high;
    qq_low <= a_q * b_q_low;
    qi_high <= a_q * b_i_high;
    qi_low <= a_q * b_i_low;
    iq_high <= a_i * b_q_high;
    iq_low <= a_i * b_q_low;
    product_index <= operand_index;
    product_drop <= operand_drop;
  end

  // A * conj(B) with the rounding term of the shift
  assign round_term = (xshift_q == 5'd0) ? 33'sd0 : (33'sd1 <<< (xshift_q - 5'd1));

  clock_gate u_sum_gate (
    .clk(clk),
    .en(valid_q[1]),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    re_full <= (33'(ii_high) <<< 8) + 33'(ii_low) + (33'(qq_high) <<< 8) + 33'(qq_low) + round_term;
    im_full <= (33'(qi_high) <<< 8) + 33'(qi_low) - (33'(iq_high) <<< 8) - 33'(iq_low) + round_term;
    sum_index <= product_index;
    sum_drop <= product_drop;
  end

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse[bit_index] = value[7-bit_index];
    end
  endfunction

  assign re_scaled = 32'(re_full >>> xshift_q);
  assign im_scaled = 32'(im_full >>> xshift_q);

  clock_gate u_output_gate (
    .clk(clk),
    .en(valid_q[2]),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    prod_re <= re_scaled;
    prod_im <= im_scaled;
    prod_chan <= reverse(sum_index);
    prod_last <= (sum_index == 8'd255);
    prod_drop <= sum_drop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= valid_q[2];
    end
  end

endmodule
