module fft_stage_reg #(
  parameter int DELAY_LOG2 = 4,
  parameter bit SECOND = 1'b0,
  parameter logic [8:0] START = 9'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               shift,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int WORDS = 2 << DELAY_LOG2;
  localparam int PHASE_BIT = DELAY_LOG2 + 1;

  logic [8:0]         position;
  logic               position_clk;
  logic               phase;
  logic               rotate;
  logic               line_clk;
  logic [WORDS-1:0][31:0] line;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] diff_i;
  logic signed [15:0] diff_q;
  logic signed [15:0] rot_i;
  logic signed [15:0] rot_q;
  logic [31:0]        feedback;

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

  assign phase = position[PHASE_BIT];
  assign rotate = SECOND && position[PHASE_BIT+1] && position[PHASE_BIT];

  assign old_i = line[WORDS-1][15:0];
  assign old_q = line[WORDS-1][31:16];

  fft_butterfly u_butterfly (
    .shift(shift),
    .rotate(rotate),
    .a_i(old_i),
    .a_q(old_q),
    .b_i(in_i),
    .b_q(in_q),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .diff_i(diff_i),
    .diff_q(diff_q),
    .rot_i(rot_i),
    .rot_q(rot_q)
  );

  assign feedback = phase ? {diff_q, diff_i} : {rot_q, rot_i};

  // delay line shifts only on valid samples
  clock_gate u_line_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= feedback;
    for (int word = 1; word < WORDS; word++) begin
      line[word] <= line[word-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // outputs load with the line
  always_ff @(posedge line_clk) begin
    out_tag <= in_tag;
    if (phase) begin
      out_i <= sum_i;
      out_q <= sum_q;
    end else begin
      out_i <= old_i;
      out_q <= old_q;
    end
  end

endmodule
