// simulation model of the kit macro: inputs sampled on the rising edge, write and read data on the falling edge
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic clk0,
  input  logic csb0,
  input  logic web0,
  input  logic [3:0] wmask0,
  input  logic [8:0] addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic clk1,
  input  logic csb1,
  input  logic [8:0] addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:511];
  logic csb0_q;
  logic web0_q;
  logic [3:0] wmask0_q;
  logic [8:0] addr0_q;
  logic [31:0] din0_q;
  logic csb1_q;
  logic [8:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk0) begin
    if (!csb0_q) begin
      if (!web0_q) begin
        if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
        if (wmask0_q[1]) mem[addr0_q][15:8] <= din0_q[15:8];
        if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
        if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
      end else begin
        dout0 <= mem[addr0_q];
      end
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

  // a port 0 write and a port 1 read of one address never meet on a rising edge. The check is armed after
  // three edges in a row with both ports deselected and port 0 not writing, as a reset leaves the pins: before the
  // reset reaches the wrapper's pin registers they hold their power-up state, which a start from random values
  // can make look like a deselect at one edge.
  bit armed = 1'b0;
  int idle_edges = 0;

  always @(posedge clk0) begin
    if (armed) begin
      assert (!(csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0 && addr0 === addr1))
        else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr0);
    end else if (csb0 === 1'b1 && csb1 === 1'b1 && web0 === 1'b1) begin
      idle_edges <= idle_edges + 1;
      if (idle_edges == 2) armed <= 1'b1;
    end else begin
      idle_edges <= 0;
    end
  end

endmodule
