module sram_32x256 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            p0_en,
  input  logic            p0_we,
  input  logic [3:0]      p0_wmask,
  input  logic [7:0]      p0_addr,
  input  logic [31:0]     p0_wdata,
  output logic [31:0]     p0_rdata,
  input  logic            p1_en,
  input  logic [7:0]      p1_addr,
  output logic [31:0]     p1_rdata
);

  // registers at the macro pins
  logic            p0_csb_q;
  logic            p0_web_q;
  logic [3:0]      p0_wmask_q;
  logic [7:0]      p0_addr_q;
  logic [31:0]     p0_wdata_q;
  logic            p1_csb_q;
  logic [7:0]      p1_addr_q;
  logic            p0_read_q;
  logic            p0_read_qq;
  logic            p1_read_q;
  logic [31:0]     p0_dout;
  logic [31:0]     p1_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_csb_q <= 1'b1;
      p0_web_q <= 1'b1;
      p1_csb_q <= 1'b1;
      p0_read_q <= 1'b0;
      p0_read_qq <= 1'b0;
      p1_read_q <= 1'b0;
    end else begin
      p0_csb_q <= !p0_en;
      p0_web_q <= !(p0_en && p0_we);
      p1_csb_q <= !p1_en;
      p0_read_q <= p0_en && !p0_we;
      p0_read_qq <= p0_read_q;
      p1_read_q <= !p1_csb_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_en) begin
      p0_addr_q <= p0_addr;
      p0_wmask_q <= p0_wmask;
      p0_wdata_q <= p0_wdata;
    end
    if (p1_en) begin
      p1_addr_q <= p1_addr;
    end
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(p0_csb_q),
    .web0(p0_web_q),
    .wmask0(p0_wmask_q),
    .addr0(p0_addr_q),
    .din0(p0_wdata_q),
    .dout0(p0_dout),
    .clk1(clk),
    .csb1(p1_csb_q),
    .addr1(p1_addr_q),
    .dout1(p1_dout)
  );

  // read data comes after the falling edge, so it is captured with no logic in front
  always_ff @(posedge clk) begin
    if (p0_read_qq) begin
      p0_rdata <= p0_dout;
    end
    if (p1_read_q) begin
      p1_rdata <= p1_dout;
    end
  end

endmodule
