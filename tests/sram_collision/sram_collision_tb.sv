`timescale 1ns/1ps

module sram_collision_tb;

  logic        clk = 1'b0;
  logic        csb0 = 1'bx;
  logic        web0 = 1'bx;
  logic [3:0]  wmask0 = 4'hF;
  logic [7:0]  addr0 = 'x;
  logic [31:0] din0 = '0;
  logic [31:0] dout0;
  logic        csb1 = 1'bx;
  logic [7:0]  addr1 = 'x;
  logic [31:0] dout1;
  bit          collide;

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0(clk),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

  always #5 clk = !clk;

  // pins unknown for two edges as after power-up, then deselected for the three edges that arm the check, as
  // after a reset, then two accesses, all within the eight edges that the model used to skip
  initial begin
    collide = $test$plusargs("collide");
    repeat (2) @(negedge clk);
    csb0 = 1'b1;
    csb1 = 1'b1;
    web0 = 1'b1;
    repeat (3) @(negedge clk);

    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = 8'd5;
    din0 = 32'h1234_5678;
    csb1 = 1'b0;
    addr1 = 8'd9;
    @(negedge clk);

    // port 1 reads word 9 again while port 0 writes word 9, or word 6 without the plusarg
    addr0 = collide ? 8'd9 : 8'd6;
    @(negedge clk);

    csb0 = 1'b1;
    csb1 = 1'b1;
    repeat (2) @(negedge clk);
    $display("collision testbench done, %0s", collide ? "with a collision on word 9" : "without a collision");
    $finish;
  end

endmodule
