// simulation model of the kit macro: inputs sampled on the rising edge, write and read data on the falling edge
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic clk0,
  input  logic csb0,
  input  logic web0,
  input  logic [0:0] wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic clk1,
  input  logic csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  logic [7:0] mem [0:1023];
  logic csb0_q;
  logic web0_q;
  logic [0:0] wmask0_q;
  logic [9:0] addr0_q;
  logic [7:0] din0_q;
  logic csb1_q;
  logic [9:0] addr1_q;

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

endmodule
