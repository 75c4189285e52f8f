`timescale 1ns/1ps

// ctl_rst_n is never asserted, so the control registers and the AXI4-Lite slave start unknown
module xcheck_no_ctl_reset_tb;

  xcheck_tb #(
    .CTL_RESET_CYCLES(0),
    .TRAFFIC_CYCLES(400),
    .FLUSH_CYCLES(100)
  ) bench ();

endmodule
