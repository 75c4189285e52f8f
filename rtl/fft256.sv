module fft256 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dp_start,
  input  logic [7:0]         cfg_fft_shift,
  input  logic               in_valid,
  input  logic               in_station,
  input  logic               in_flush,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               delay1_p0_en,
  output logic               delay1_p0_we,
  output logic [3:0]         delay1_p0_wmask,
  output logic [7:0]         delay1_p0_addr,
  output logic [31:0]        delay1_p0_wdata,
  output logic               delay1_p1_en,
  output logic [7:0]         delay1_p1_addr,
  input  logic [31:0]        delay1_p1_rdata,
  output logic               delay2_p0_en,
  output logic               delay2_p0_we,
  output logic [3:0]         delay2_p0_wmask,
  output logic [7:0]         delay2_p0_addr,
  output logic [31:0]        delay2_p0_wdata,
  output logic               delay2_p1_en,
  output logic [7:0]         delay2_p1_addr,
  input  logic [31:0]        delay2_p1_rdata,
  output logic               delay3_p0_en,
  output logic               delay3_p0_we,
  output logic [3:0]         delay3_p0_wmask,
  output logic [7:0]         delay3_p0_addr,
  output logic [31:0]        delay3_p0_wdata,
  output logic               delay3_p1_en,
  output logic [7:0]         delay3_p1_addr,
  input  logic [31:0]        delay3_p1_rdata,
  output logic               out_valid,
  output logic               out_station,
  output logic [7:0]         out_index,
  output logic               out_drop,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // tag bits that ride with every sample
  localparam int TAG_STATION = 0;
  localparam int TAG_DROP = 1;
  localparam int TAG_FIRST = 2;
  localparam int TAG_REAL = 3;

  logic        shift_clk;
  logic        position_clk;
  logic        output_clk;
  logic [7:0]  shift_q;
  logic [8:0]  in_position;
  logic        primed;
  logic        frame_flush;
  logic        frame_drop;
  logic        frame_end;
  logic [3:0]  in_tag;

  logic               valid [12];
  logic [3:0]         tag [12];
  logic signed [15:0] data_i [12];
  logic signed [15:0] data_q [12];

  logic [8:0]  out_position;

  clock_gate u_shift_gate (
    .clk(clk),
    .en(dp_start),
    .test_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 8'hFF;
    end else begin
      shift_q <= cfg_fft_shift;
    end
  end

  // The pipeline delays every station by 255 samples, so the output sample that leaves with
  // input position 510 (sample 255 of station A) is position 0 of the frame that just ended.
  // Its tags are made here, from what is known of that frame at this point.
  assign frame_end = (in_position == 9'd510);

  // input position and flush seen in the frame
  clock_gate u_position_gate (
    .clk(clk),
    .en(dp_start || in_valid),
    .test_en(scan_en),
    .gclk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_position <= '0;
      frame_flush <= 1'b0;
    end else if (dp_start) begin
      in_position <= '0;
      frame_flush <= 1'b0;
    end else begin
      in_position <= in_position + 9'd1;
      if (in_position == 9'd511) begin
        frame_flush <= 1'b0;
      end else begin
        frame_flush <= frame_flush || in_flush;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      frame_drop <= 1'b0;
    end else if (dp_start) begin
      primed <= 1'b0;
      frame_drop <= 1'b0;
    end else if (in_valid && frame_end) begin
      primed <= 1'b1;
      frame_drop <= frame_flush || in_flush;
    end
  end

  always_comb begin
    in_tag[TAG_STATION] = in_station;
    in_tag[TAG_REAL] = primed || frame_end;
    in_tag[TAG_FIRST] = frame_end;
    in_tag[TAG_DROP] = frame_end ? (frame_flush || in_flush) : frame_drop;
  end

  assign valid[0] = in_valid;
  assign tag[0] = in_tag;
  assign data_i[0] = in_i;
  assign data_q[0] = in_q;

  fft_stage_sram #(.DELAY_LOG2(7), .SECOND(1'b0), .START(9'd0)) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[0]),
    .in_valid(valid[0]),
    .in_tag(tag[0]),
    .in_i(data_i[0]),
    .in_q(data_q[0]),
    .out_valid(valid[1]),
    .out_tag(tag[1]),
    .out_i(data_i[1]),
    .out_q(data_q[1]),
    .ram_p0_en(delay1_p0_en),
    .ram_p0_we(delay1_p0_we),
    .ram_p0_wmask(delay1_p0_wmask),
    .ram_p0_addr(delay1_p0_addr),
    .ram_p0_wdata(delay1_p0_wdata),
    .ram_p1_en(delay1_p1_en),
    .ram_p1_addr(delay1_p1_addr),
    .ram_p1_rdata(delay1_p1_rdata)
  );

  fft_stage_sram #(.DELAY_LOG2(6), .SECOND(1'b1), .START(9'd256)) u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[1]),
    .in_valid(valid[1]),
    .in_tag(tag[1]),
    .in_i(data_i[1]),
    .in_q(data_q[1]),
    .out_valid(valid[2]),
    .out_tag(tag[2]),
    .out_i(data_i[2]),
    .out_q(data_q[2]),
    .ram_p0_en(delay2_p0_en),
    .ram_p0_we(delay2_p0_we),
    .ram_p0_wmask(delay2_p0_wmask),
    .ram_p0_addr(delay2_p0_addr),
    .ram_p0_wdata(delay2_p0_wdata),
    .ram_p1_en(delay2_p1_en),
    .ram_p1_addr(delay2_p1_addr),
    .ram_p1_rdata(delay2_p1_rdata)
  );

  fft_twiddle #(.SIZE_LOG2(8), .START(9'd128)) u_twiddle1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .in_valid(valid[2]),
    .in_tag(tag[2]),
    .in_i(data_i[2]),
    .in_q(data_q[2]),
    .out_valid(valid[3]),
    .out_tag(tag[3]),
    .out_i(data_i[3]),
    .out_q(data_q[3])
  );

  fft_stage_sram #(.DELAY_LOG2(5), .SECOND(1'b0), .START(9'd128)) u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[2]),
    .in_valid(valid[3]),
    .in_tag(tag[3]),
    .in_i(data_i[3]),
    .in_q(data_q[3]),
    .out_valid(valid[4]),
    .out_tag(tag[4]),
    .out_i(data_i[4]),
    .out_q(data_q[4]),
    .ram_p0_en(delay3_p0_en),
    .ram_p0_we(delay3_p0_we),
    .ram_p0_wmask(delay3_p0_wmask),
    .ram_p0_addr(delay3_p0_addr),
    .ram_p0_wdata(delay3_p0_wdata),
    .ram_p1_en(delay3_p1_en),
    .ram_p1_addr(delay3_p1_addr),
    .ram_p1_rdata(delay3_p1_rdata)
  );

  fft_stage_reg #(.DELAY_LOG2(4), .SECOND(1'b1), .START(9'd64)) u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[3]),
    .in_valid(valid[4]),
    .in_tag(tag[4]),
    .in_i(data_i[4]),
    .in_q(data_q[4]),
    .out_valid(valid[5]),
    .out_tag(tag[5]),
    .out_i(data_i[5]),
    .out_q(data_q[5])
  );

  fft_twiddle #(.SIZE_LOG2(6), .START(9'd32)) u_twiddle2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .in_valid(valid[5]),
    .in_tag(tag[5]),
    .in_i(data_i[5]),
    .in_q(data_q[5]),
    .out_valid(valid[6]),
    .out_tag(tag[6]),
    .out_i(data_i[6]),
    .out_q(data_q[6])
  );

  fft_stage_reg #(.DELAY_LOG2(3), .SECOND(1'b0), .START(9'd32)) u_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[4]),
    .in_valid(valid[6]),
    .in_tag(tag[6]),
    .in_i(data_i[6]),
    .in_q(data_q[6]),
    .out_valid(valid[7]),
    .out_tag(tag[7]),
    .out_i(data_i[7]),
    .out_q(data_q[7])
  );

  fft_stage_reg #(.DELAY_LOG2(2), .SECOND(1'b1), .START(9'd16)) u_stage6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[5]),
    .in_valid(valid[7]),
    .in_tag(tag[7]),
    .in_i(data_i[7]),
    .in_q(data_q[7]),
    .out_valid(valid[8]),
    .out_tag(tag[8]),
    .out_i(data_i[8]),
    .out_q(data_q[8])
  );

  fft_twiddle #(.SIZE_LOG2(4), .START(9'd8)) u_twiddle3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .in_valid(valid[8]),
    .in_tag(tag[8]),
    .in_i(data_i[8]),
    .in_q(data_q[8]),
    .out_valid(valid[9]),
    .out_tag(tag[9]),
    .out_i(data_i[9]),
    .out_q(data_q[9])
  );

  fft_stage_reg #(.DELAY_LOG2(1), .SECOND(1'b0), .START(9'd8)) u_stage7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[6]),
    .in_valid(valid[9]),
    .in_tag(tag[9]),
    .in_i(data_i[9]),
    .in_q(data_q[9]),
    .out_valid(valid[10]),
    .out_tag(tag[10]),
    .out_i(data_i[10]),
    .out_q(data_q[10])
  );

  fft_stage_reg #(.DELAY_LOG2(0), .SECOND(1'b1), .START(9'd4)) u_stage8 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(dp_start),
    .shift(shift_q[7]),
    .in_valid(valid[10]),
    .in_tag(tag[10]),
    .in_i(data_i[10]),
    .in_q(data_q[10]),
    .out_valid(valid[11]),
    .out_tag(tag[11]),
    .out_i(data_i[11]),
    .out_q(data_q[11])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[11] && tag[11][TAG_REAL];
    end
  end

  // output position, restarted by the first-sample tag of every frame
  clock_gate u_output_gate (
    .clk(clk),
    .en(valid[11]),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= '0;
    end else if (tag[11][TAG_FIRST]) begin
      out_position <= 9'd1;
    end else begin
      out_position <= out_position + 9'd1;
    end
  end

  always_ff @(posedge output_clk) begin
    out_station <= tag[11][TAG_STATION];
    out_drop <= tag[11][TAG_DROP];
    out_index <= tag[11][TAG_FIRST] ? 8'd0 : out_position[8:1];
    out_i <= data_i[11];
    out_q <= data_q[11];
  end

endmodule
