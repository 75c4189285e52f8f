module fft_stage_sram #(
  parameter int DELAY_LOG2 = 7,
  parameter bit SECOND = 1'b0,
  parameter logic [8:0] START = 9'd0
) (
  input  logic               clk,
  input  logic               rst_n,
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

  // position in the frame as {index, station}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else if (restart) begin
      position <= START;
    end else if (in_valid) begin
      position <= position + 9'd1;
    end
  end

  assign phase = position[PHASE_BIT];
  assign rotate = SECOND && position[PHASE_BIT+1] && position[PHASE_BIT];

  // The delay line is read up to AHEAD samples early, because the memory answers three cycles
  // late and samples may come on consecutive cycles.
  assign issue = (outstanding < 3'(AHEAD)) && !restart;
  assign arrive = in_flight[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      write_addr <= '0;
      outstanding <= '0;
      in_flight <= '0;
      fill <= '0;
    end else if (restart) begin
      read_addr <= '0;
      write_addr <= '0;
      outstanding <= '0;
      in_flight <= '0;
      fill <= '0;
    end else begin
      if (issue) begin
        read_addr <= read_addr + 1'b1;
      end
      if (in_valid) begin
        write_addr <= write_addr + 1'b1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(in_valid);
      in_flight <= {in_flight[1:0], issue};
      fill <= fill + 3'(arrive) - 3'(in_valid);
    end
  end

  // read-ahead buffer, head in entry 0
  for (genvar entry = 0; entry < AHEAD; entry++) begin : g_fifo
    logic [31:0] next_entry;

    if (entry < AHEAD - 1) begin : g_inner
      assign next_entry = fifo[entry+1];
    end else begin : g_last
      assign next_entry = fifo[entry];
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        if (arrive && (3'(entry) == fill - 3'd1)) begin
          fifo[entry] <= ram_p1_rdata;
        end else begin
          fifo[entry] <= next_entry;
        end
      end else if (arrive && (3'(entry) == fill)) begin
        fifo[entry] <= ram_p1_rdata;
      end
    end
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

  always_ff @(posedge clk) begin
    if (in_valid) begin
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
  end

  assign ram_p0_en = write_en_q;
  assign ram_p0_we = 1'b1;
  assign ram_p0_wmask = 4'hF;
  assign ram_p0_addr = 8'(write_addr_q);
  assign ram_p0_wdata = write_data_q;
  assign ram_p1_en = issue;
  assign ram_p1_addr = 8'(read_addr);

endmodule
