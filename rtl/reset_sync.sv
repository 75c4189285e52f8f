module reset_sync #(
  parameter int STAGES = 4,
  parameter int EARLY = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  // sampled on the clock, so assertion and release both fall on an edge and are timed
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n_in};
  end

  assign rst_n_early = test_mode ? rst_n_in : stage_q[EARLY-1];
  assign rst_n_out = test_mode ? rst_n_in : stage_q[STAGES-1];

endmodule
