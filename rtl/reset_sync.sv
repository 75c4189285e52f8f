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

  // The test-mode bypass is one multiplexer cell each, so that in functional mode the raw reset reaches no
  // register past the chain. Synthesis of the plain expression added the redundant term rst_n_in & stage_q, which
  // the crossing check follows to every reset pin.
  sky130_fd_sc_hd__mux2_1 u_bypass_early (
    .A0(stage_q[EARLY-1]),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_early)
  );

  sky130_fd_sc_hd__mux2_1 u_bypass_out (
    .A0(stage_q[STAGES-1]),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
