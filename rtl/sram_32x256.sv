module sram_32x256 #(
  parameter bit P0_READ = 1'b1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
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
  logic            p0_selected_q;
  logic            in_reset_q;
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
      p0_selected_q <= 1'b0;
      p0_read_q <= 1'b0;
      p0_read_qq <= 1'b0;
      p1_read_q <= 1'b0;
    end else begin
      p0_csb_q <= !p0_en;
      p0_web_q <= !(p0_en && p0_we);
      p1_csb_q <= !p1_en;
      p0_selected_q <= !p0_csb_q;
      p0_read_q <= p0_en && !p0_we;
      p0_read_qq <= p0_read_q;
      p1_read_q <= !p1_csb_q;
    end
  end

  // Set from the second edge of a reset on. It has no reset of its own, so that it can keep the macro clocks
  // running while the reset holds every other register.
  always_ff @(posedge clk) begin
    in_reset_q <= !rst_n;
  end

  // pin registers
  logic p0_pin_clk;
  logic p1_pin_clk;

  clock_gate u_p0_pin_gate (
    .clk(clk),
    .en(p0_en),
    .test_en(scan_en),
    .gclk(p0_pin_clk)
  );

  clock_gate u_p1_pin_gate (
    .clk(clk),
    .en(p1_en),
    .test_en(scan_en),
    .gclk(p1_pin_clk)
  );

  always_ff @(posedge p0_pin_clk) begin
    p0_addr_q <= p0_addr;
    p0_wmask_q <= p0_wmask;
    p0_wdata_q <= p0_wdata;
  end

  always_ff @(posedge p1_pin_clk) begin
    p1_addr_q <= p1_addr;
  end

  // A deselected port does nothing on its clock edge, yet the macro's clock pins draw the same energy on every
  // edge, so each port's clock runs only around its accesses. The macro holds its select from one rising edge to
  // the next and keeps the word line of a selected port on while the clock is low, so one more edge after each
  // access, and the edges of a reset, must pass to deselect it. A row left open would meet a write of the other
  // port to the same word.
  logic macro_clk0;
  logic macro_clk1;

  clock_gate u_p0_macro_gate (
    .clk(clk),
    .en(!p0_csb_q || p0_selected_q || in_reset_q),
    .test_en(scan_en),
    .gclk(macro_clk0)
  );

  clock_gate u_p1_macro_gate (
    .clk(clk),
    .en(!p1_csb_q || p1_read_q || in_reset_q),
    .test_en(scan_en),
    .gclk(macro_clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(macro_clk0),
    .csb0(p0_csb_q),
    .web0(p0_web_q),
    .wmask0(p0_wmask_q),
    .addr0(p0_addr_q),
    .din0(p0_wdata_q),
    .dout0(p0_dout),
    .clk1(macro_clk1),
    .csb1(p1_csb_q),
    .addr1(p1_addr_q),
    .dout1(p1_dout)
  );

  // read data comes after the falling edge, so it is captured with no logic in front
  logic p1_read_clk;

  clock_gate u_p1_read_gate (
    .clk(clk),
    .en(p1_read_q),
    .test_en(scan_en),
    .gclk(p1_read_clk)
  );

  always_ff @(posedge p1_read_clk) begin
    p1_rdata <= p1_dout;
  end

  // port 0 read data only where a reader takes it
  if (P0_READ) begin : g_p0_read
    logic p0_read_clk;

    clock_gate u_p0_read_gate (
      .clk(clk),
      .en(p0_read_qq),
      .test_en(scan_en),
      .gclk(p0_read_clk)
    );

    always_ff @(posedge p0_read_clk) begin
      p0_rdata <= p0_dout;
    end
  end else begin : g_p0_unread
    assign p0_rdata = '0;
  end

endmodule
