module fft_twiddle #(
  parameter int SIZE_LOG2 = 8,
  parameter logic [8:0] START = 9'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic [8:0]           position;
  logic                 position_clk;
  logic                 operand_clk;
  logic                 product_clk;
  logic                 sum_clk;
  logic                 output_clk;
  logic signed [15:0]   rom_re;
  logic signed [15:0]   rom_im;

  logic [2:0]           valid_q;
  logic [3:0]           operand_tag;
  logic [3:0]           product_tag;
  logic [3:0]           sum_tag;
  logic signed [15:0]   x_i;
  logic signed [15:0]   x_q;
  logic signed [15:0]   w_re;
  logic signed [15:0]   w_im;
  logic signed [7:0]    w_re_high;
  logic signed [8:0]    w_re_low;
  logic signed [7:0]    w_im_high;
  logic signed [8:0]    w_im_low;
  logic signed [23:0]   rr_high;
  logic signed [24:0]   rr_low;
  logic signed [23:0]   ii_high;
  logic signed [24:0]   ii_low;
  logic signed [23:0]   ri_high;
  logic signed [24:0]   ri_low;
  logic signed [23:0]   ir_high;
  logic signed [24:0]   ir_low;
  logic signed [32:0]   re_full;
  logic signed [32:0]   im_full;

  // position in the frame as {index, station}
  clock_gate u_position_gate (
    .clk(clk),
    .en(restart || in_valid),
    .test_en(scan_en),
    .gclk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else if (restart) begin
      position <= START;
    end else begin
      position <= position + 9'd1;
    end
  end

  fft_twiddle_rom #(.SIZE_LOG2(SIZE_LOG2)) u_rom (
    .index(position[SIZE_LOG2:1]),
    .w_re(rom_re),
    .w_im(rom_im)
  );

  // operands
  clock_gate u_operand_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_i <= in_i;
    x_q <= in_q;
    w_re <= rom_re;
    w_im <= rom_im;
    operand_tag <= in_tag;
  end

  // half products, each coefficient split into a signed high and an unsigned low byte
  assign w_re_high = w_re[15:8];
  assign w_re_low = {1'b0, w_re[7:0]};
  assign w_im_high = w_im[15:8];
  assign w_im_low = {1'b0, w_im[7:0]};

  clock_gate u_product_gate (
    .clk(clk),
    .en(valid_q[0]),
    .test_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    rr_high <= x_i * w_re_high;
    rr_low <= x_i * w_re_low;
    ii_high <= x_q * w_im_high;
    ii_low <= x_q * w_im_low;
    ri_high <= x_i * w_im_high;
    ri_low <= x_i * w_im_low;
    ir_high <= x_q * w_re_high;
    ir_low <= x_q * w_re_low;
    product_tag <= operand_tag;
  end

  // sums with the rounding constant for the 14-bit shift
  clock_gate u_sum_gate (
    .clk(clk),
    .en(valid_q[1]),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    re_full <= (33'(rr_high) <<< 8) + 33'(rr_low) - (33'(ii_high) <<< 8) - 33'(ii_low) + 33'sd8192;
    im_full <= (33'(ri_high) <<< 8) + 33'(ri_low) + (33'(ir_high) <<< 8) + 33'(ir_low) + 33'sd8192;
    sum_tag <= product_tag;
  end

  function automatic logic signed [15:0] clamp(input logic signed [32:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 14);
    if (shifted > 19'sd32767) begin
      clamp = 16'sd32767;
    end else if (shifted < -19'sd32767) begin
      clamp = -16'sd32767;
    end else begin
      clamp = shifted[15:0];
    end
  endfunction

  clock_gate u_output_gate (
    .clk(clk),
    .en(valid_q[2]),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= clamp(re_full);
    out_q <= clamp(im_full);
    out_tag <= sum_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
      out_valid <= valid_q[2];
    end
  end

endmodule
