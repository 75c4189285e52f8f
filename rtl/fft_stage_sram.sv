module fft_stage_sram #(
  parameter int DELAY_LOG2 = 7,
  parameter bit SECOND = 1'b0,
  parameter logic [8:0] START = 9'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               shift,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               ram_p0_en,
  output logic               ram_p0_we,
  output logic [3:0]         ram_p0_wmask,
  output logic [7:0]         ram_p0_addr,
  output logic [31:0]        ram_p0_wdata,
  output logic               ram_p1_en,
  output logic [7:0]         ram_p1_addr,
  input  logic [31:0]        ram_p1_rdata
);

  localparam int ADDR_BITS = DELAY_LOG2 + 1;
  localparam int PHASE_BIT = DELAY_LOG2 + 1;
  localparam int AHEAD = 5;

  logic [8:0]           position;
  logic                 sample_clk;
  logic                 read_clk;
  logic                 output_clk;
  logic                 phase;
  logic                 rotate;
  logic [ADDR_BITS-1:0] write_addr;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 write_en_q;
  logic [ADDR_BITS-1:0] write_addr_q;
  logic [31:0]          write_data_q;
  logic [2:0]           outstanding;
  logic                 issue;
  logic [2:0]           in_flight;
  logic                 arrive;
  logic [2:0]           fill;
  logic [31:0]          fifo [AHEAD];
  logic signed [15:0]   old_i;
  logic signed [15:0]   old_q;
  logic signed [15:0]   sum_i;
  logic signed [15:0]   sum_q;
  logic signed [15:0]   diff_i;
  logic signed [15:0]   diff_q;
  logic signed [15:0]   rot_i;
  logic signed [15:0]   rot_q;

  // position in the frame as {index, station}, and the write address
  clock_gate u_sample_gate (
    .clk(clk),
    .en(restart || in_valid),
    .test_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
      write_addr <= '0;
    end else if (restart) begin
      position <= START;
      write_addr <= '0;
    end else begin
      position <= position + 9'd1;
      write_addr <= write_addr + 1'b1;
    end
  end

  assign phase = position[PHASE_BIT];
  assign rotate = SECOND && position[PHASE_BIT+1] && position[PHASE_BIT];

  // The delay line is read up to AHEAD samples early, because the memory answers three cycles
  // late and samples may come on consecutive cycles.
  assign issue = (outstanding < 3'(AHEAD)) && !restart;
  assign arrive = in_flight[2];

  clock_gate u_read_gate (
    .clk(clk),
    .en(restart || issue),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else if (restart) begin
      read_addr <= '0;
    end else begin
      read_addr <= read_addr + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      in_flight <= '0;
      fill <= '0;
    end else if (restart) begin
      outstanding <= '0;
      in_flight <= '0;
      fill <= '0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(in_valid);
      in_flight <= {in_flight[1:0], issue};
      fill <= fill + 3'(arrive) - 3'(in_valid);
    end
  end

  // read-ahead buffer, head in entry 0
  for (genvar entry = 0; entry < AHEAD; entry++) begin : g_fifo
    logic        arrival;
    logic        shift_in;
    logic [31:0] next_entry;
    logic        entry_clk;
    logic [31:0] word;

    // an arriving word lands behind the last full entry, after this cycle's shift
    assign arrival = arrive && (3'(entry) == fill - 3'(in_valid));

    // the last entry has nothing behind it, so a shift leaves it as it is
    if (entry < AHEAD - 1) begin : g_inner
      assign shift_in = in_valid;
      assign next_entry = fifo[entry+1];
    end else begin : g_last
      assign shift_in = 1'b0;
      assign next_entry = ram_p1_rdata;
    end

    clock_gate u_entry_gate (
      .clk(clk),
      .en(shift_in || arrival),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrival ? ram_p1_rdata : next_entry;
    end

    assign fifo[entry] = word;
  end

  assign old_i = fifo[0][15:0];
  assign old_q = fifo[0][31:16];

  fft_butterfly u_butterfly (
    .shift(shift),
    .rotate(rotate),
    .a_i(old_i),
    .a_q(old_q),
    .b_i(in_i),
    .b_q(in_q),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .diff_i(diff_i),
    .diff_q(diff_q),
    .rot_i(rot_i),
    .rot_q(rot_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_en_q <= 1'b0;
    end else begin
      out_valid <= in_valid;
      write_en_q <= in_valid;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_tag <= in_tag;
    write_addr_q <= write_addr;
    if (phase) begin
      out_i <= sum_i;
      out_q <= sum_q;
      write_data_q <= {diff_q, diff_i};
    end else begin
      out_i <= old_i;
      out_q <= old_q;
      write_data_q <= {rot_q, rot_i};
    end
  end

  assign ram_p0_en = write_en_q;
  assign ram_p0_we = 1'b1;
  assign ram_p0_wmask = 4'hF;
  assign ram_p0_addr = 8'(write_addr_q);
  assign ram_p0_wdata = write_data_q;
  assign ram_p1_en = issue;
  assign ram_p1_addr = 8'(read_addr);

endmodule
