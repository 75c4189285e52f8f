module delay_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_start,
  input  logic        beat_valid,
  input  logic        beat_flush,
  input  logic        beat_switch,
  input  logic [3:0]  beat_sample,
  input  logic [10:0] delay,
  output logic        ram_p0_en,
  output logic        ram_p0_we,
  output logic [0:0]  ram_p0_wmask,
  output logic [9:0]  ram_p0_addr,
  output logic [7:0]  ram_p0_wdata,
  output logic        ram_p1_en,
  output logic [9:0]  ram_p1_addr,
  input  logic [7:0]  ram_p1_rdata,
  output logic        out_valid,
  output logic        out_flush,
  output logic        out_switch,
  output logic        out_zero,
  output logic [3:0]  out_sample
);

  // sample count since the start, modulo the 2048 samples held
  logic [10:0] write_index_q;
  logic        wrapped_q;
  logic [3:0]  even_sample_q;
  logic        sample_beat;
  logic        zero_fill;
  logic [10:0] read_index;

  assign sample_beat = beat_valid && !beat_flush;
  assign zero_fill = !wrapped_q && (write_index_q < delay);
  assign read_index = write_index_q - delay;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  logic index_clk;
  logic sample_clk;

  clock_gate u_index_gate (
    .clk(clk),
    .en(dp_start || sample_beat || !rst_n),
    .test_en(scan_en),
    .gclk(index_clk)
  );

  clock_gate u_sample_gate (
    .clk(clk),
    .en((sample_beat && !write_index_q[0]) || !rst_n),
    .test_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
    end else if (dp_start) begin
      write_index_q <= '0;
    end else begin
      write_index_q <= write_index_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped_q <= 1'b0;
    end else if (dp_start) begin
      wrapped_q <= 1'b0;
    end else if (sample_beat && &write_index_q) begin
      wrapped_q <= 1'b1;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample_q <= '0;
    end else begin
      even_sample_q <= beat_sample;
    end
  end

  // write a word after each odd sample
  assign ram_p0_en = sample_beat && write_index_q[0];
  assign ram_p0_we = 1'b1;
  assign ram_p0_wmask = 1'b1;
  assign ram_p0_addr = write_index_q[10:1];
  assign ram_p0_wdata = {beat_sample, even_sample_q};

  // the word being written holds samples n-1 and n, and a delay of 2 to 2047 never reads it in the same cycle
  assign ram_p1_en = sample_beat && !zero_fill;
  assign ram_p1_addr = read_index[10:1];

  // side information waits for the read data
  logic [2:0] valid_pipe_q;
  logic [2:0] flush_pipe_q;
  logic [2:0] switch_pipe_q;
  logic [2:0] zero_pipe_q;
  logic [2:0] odd_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe_q <= '0;
      flush_pipe_q <= '0;
      switch_pipe_q <= '0;
      zero_pipe_q <= '0;
      odd_pipe_q <= '0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[1:0], beat_valid};
      flush_pipe_q <= {flush_pipe_q[1:0], beat_flush};
      switch_pipe_q <= {switch_pipe_q[1:0], beat_switch};
      zero_pipe_q <= {zero_pipe_q[1:0], zero_fill};
      odd_pipe_q <= {odd_pipe_q[1:0], read_index[0]};
    end
  end

  assign out_valid = valid_pipe_q[2];
  assign out_flush = flush_pipe_q[2];
  assign out_switch = switch_pipe_q[2];
  assign out_zero = zero_pipe_q[2];

  always_comb begin
    if (zero_pipe_q[2] || flush_pipe_q[2]) begin
      out_sample = 4'd0;
    end else if (odd_pipe_q[2]) begin
      out_sample = ram_p1_rdata[7:4];
    end else begin
      out_sample = ram_p1_rdata[3:0];
    end
  end

endmodule
