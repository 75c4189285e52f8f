module mem_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        write,
  input  logic        coeff,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic [31:0] rdata,

  output logic        model_en,
  output logic        model_we,
  output logic [3:0]  model_wmask,
  output logic [7:0]  model_addr,
  output logic [31:0] model_wdata,
  input  logic [31:0] model_rdata,

  output logic        coeff_en,
  output logic        coeff_we,
  output logic [3:0]  coeff_wmask,
  output logic [7:0]  coeff_addr,
  output logic [31:0] coeff_wdata,
  input  logic [31:0] coeff_rdata
);

  // a request spans two core cycles, so only its rising edge reaches the port
  logic request_prev;
  logic strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_prev <= 1'b1;
    end else begin
      request_prev <= request;
    end
  end

  assign strobe = request && !request_prev;

  assign model_en = strobe && !coeff;
  assign model_we = write;
  assign model_wmask = wstrb;
  assign model_addr = addr;
  assign model_wdata = wdata;

  assign coeff_en = strobe && coeff;
  assign coeff_we = write;
  assign coeff_wmask = wstrb;
  assign coeff_addr = addr;
  assign coeff_wdata = wdata;

  assign rdata = coeff ? coeff_rdata : model_rdata;

endmodule
