module fft_butterfly (
  input  logic               shift,
  input  logic               rotate,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [15:0] sum_i,
  output logic signed [15:0] sum_q,
  output logic signed [15:0] diff_i,
  output logic signed [15:0] diff_q,
  output logic signed [15:0] rot_i,
  output logic signed [15:0] rot_q
);

  // round by one bit when shift is set, then clamp to +-32767
  function automatic logic signed [15:0] scale(input logic signed [17:0] value, input logic shift_bit);
    logic signed [17:0] shifted;
    shifted = shift_bit ? (value >>> 1) : value;
    if (shifted > 18'sd32767) begin
      scale = 16'sd32767;
    end else if (shifted < -18'sd32767) begin
      scale = -16'sd32767;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  logic signed [17:0] round_bit;
  logic signed [17:0] sum_i_full;
  logic signed [17:0] sum_q_full;
  logic signed [17:0] diff_i_full;
  logic signed [17:0] diff_q_full;

  // -j on b is exact because every input is within +-32767
  assign rot_i = rotate ? b_q : b_i;
  assign rot_q = rotate ? -b_i : b_q;

  assign round_bit = {17'd0, shift};
  assign sum_i_full = 18'(a_i) + 18'(rot_i) + round_bit;
  assign sum_q_full = 18'(a_q) + 18'(rot_q) + round_bit;
  assign diff_i_full = 18'(a_i) - 18'(rot_i) + round_bit;
  assign diff_q_full = 18'(a_q) - 18'(rot_q) + round_bit;

  assign sum_i = scale(sum_i_full, shift);
  assign sum_q = scale(sum_q_full, shift);
  assign diff_i = scale(diff_i_full, shift);
  assign diff_q = scale(diff_q_full, shift);

endmodule
