// Revision code of CONFIG[7:4]. Each bit is taken from a tie cell of its own, which has a high and a low output, so
// that a metal-only change sets the bit by moving its wire from one output to the other, with no new cell. CODE is
// the revision's value; each revision's RTL sets it here, and its layout sets it by that wire.
module rev_code #(
  parameter logic [3:0] CODE = 4'd0
) (
  output logic [3:0] code
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI(high),
      .LO(low)
    );

    assign code[b] = CODE[b] ? high : low;
  end

endmodule
