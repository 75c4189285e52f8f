module spec_egress #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_taken,
  output logic [63:0] spec_tdata,
  output logic        spec_tvalid,
  output logic        spec_tlast,
  input  logic        spec_tready,
  output logic        ev_packet
);

  // the sender counts credits for DEPTH entries here plus the output register, because read data
  // that is on its way from the memory can't be held back
  logic [64:0] buffer [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        take;
  logic        load;
  logic        from_buffer;
  logic        push;
  logic        output_clk;

  assign take = spec_tvalid && spec_tready;
  assign load = !spec_tvalid || take;
  assign from_buffer = load && (count != 3'd0);
  assign push = beat_valid && !(load && (count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_tvalid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (load) begin
        spec_tvalid <= (count != 3'd0) || beat_valid;
      end
      if (from_buffer) begin
        head <= head + 2'd1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      count <= count + 3'(push) - 3'(from_buffer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet <= 1'b0;
    end else begin
      ev_packet <= take && spec_tlast;
    end
  end

  // buffer rows, written at the tail
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_clk;
    logic [64:0] word;

    clock_gate u_row_gate (
      .clk(clk),
      .en(push && (tail == 2'(row))),
      .test_en(scan_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= {beat_last, beat_data};
    end

    assign buffer[row] = word;
  end

  // output register
  clock_gate u_output_gate (
    .clk(clk),
    .en(from_buffer || (load && beat_valid)),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  // tlast is a control output, so it is known from reset on
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_tlast <= 1'b0;
    end else if (from_buffer) begin
      spec_tlast <= buffer[head][64];
    end else begin
      spec_tlast <= beat_last;
    end
  end

  always_ff @(posedge output_clk) begin
    if (from_buffer) begin
      spec_tdata <= buffer[head][63:0];
    end else begin
      spec_tdata <= beat_data;
    end
  end

  assign beat_taken = take;

endmodule
