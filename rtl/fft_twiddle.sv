module fft_twiddle #(
  parameter int SIZE_LOG2 = 8,
  parameter logic [8:0] START = 9'd0
) (
  input  logic               clk,
  input  logic               rst_n,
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
  logic signed [15:0]   rom_re;
  logic signed [15:0]   rom_im;

  logic [2:0]           valid_q;
  logic [3:0]           tag_q [3];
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else if (restart) begin
      position <= START;
    end else if (in_valid) begin
      position <= position + 9'd1;
    end
  end

  fft_twiddle_rom #(.SIZE_LOG2(SIZE_LOG2)) u_rom (
    .index(position[SIZE_LOG2:1]),
    .w_re(rom_re),
    .w_im(rom_im)
  );

  // operands
  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_i <= in_i;
      x_q <= in_q;
      w_re <= rom_re;
      w_im <= rom_im;
    end
  end

  // half products, each coefficient split into a signed high and an unsigned low byte
  assign w_re_high = w_re[15:8];
  assign w_re_low = {1'b0, w_re[7:0]};
  assign w_im_high = w_im[15:8];
  assign w_im_low = {1'b0, w_im[7:0]};

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      rr_high <= x_i * w_re_high;
      rr_low <= x_i * w_re_low;
      ii_high <= x_q * w_im_high;
      ii_low <= x_q * w_im_low;
      ri_high <= x_i * w_im_high;
      ri_low <= x_i * w_im_low;
      ir_high <= x_q * w_re_high;
      ir_low <= x_q * w_re_low;
    end
  end

  // sums with the rounding constant for the 14-bit shift
  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      re_full <= (33'(rr_high) <<< 8) + 33'(rr_low) - (33'(ii_high) <<< 8) - 33'(ii_low) + 33'sd8192;
      im_full <= (33'(ri_high) <<< 8) + 33'(ri_low) + (33'(ir_high) <<< 8) + 33'(ir_low) + 33'sd8192;
    end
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

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      out_i <= clamp(re_full);
      out_q <= clamp(im_full);
      out_tag <= tag_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_q[0] <= in_tag;
    end
    if (valid_q[0]) begin
      tag_q[1] <= tag_q[0];
    end
    if (valid_q[1]) begin
      tag_q[2] <= tag_q[1];
    end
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
