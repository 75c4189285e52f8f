module fft256_tb;

  localparam int MAX_IN = 65536;
  localparam int MAX_OUT = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic dp_start = 1'b0;
  logic [7:0] cfg_fft_shift = 8'hFF;
  logic in_valid = 1'b0;
  logic in_station = 1'b0;
  logic in_flush = 1'b0;
  logic signed [15:0] in_i = '0;
  logic signed [15:0] in_q = '0;
  logic out_valid;
  logic out_station;
  logic [7:0] out_index;
  logic out_drop;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  logic [47:0] stimulus [MAX_IN];
  logic [43:0] expected [MAX_OUT];
  logic [31:0] meta [64];
  int in_count;
  int out_count;
  int seen = 0;
  int errors = 0;
  int run = 0;
  string folder;

  logic        d1_p0_en, d2_p0_en, d3_p0_en;
  logic        d1_p0_we, d2_p0_we, d3_p0_we;
  logic [3:0]  d1_p0_wmask, d2_p0_wmask, d3_p0_wmask;
  logic [7:0]  d1_p0_addr, d2_p0_addr, d3_p0_addr;
  logic [31:0] d1_p0_wdata, d2_p0_wdata, d3_p0_wdata;
  logic        d1_p1_en, d2_p1_en, d3_p1_en;
  logic [7:0]  d1_p1_addr, d2_p1_addr, d3_p1_addr;
  logic [31:0] d1_p1_rdata, d2_p1_rdata, d3_p1_rdata;
  logic [31:0] d1_p0_rdata, d2_p0_rdata, d3_p0_rdata;

  always #5 clk = !clk;

  fft256 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .cfg_fft_shift(cfg_fft_shift),
    .in_valid(in_valid),
    .in_station(in_station),
    .in_flush(in_flush),
    .in_i(in_i),
    .in_q(in_q),
    .delay1_p0_en(d1_p0_en),
    .delay1_p0_we(d1_p0_we),
    .delay1_p0_wmask(d1_p0_wmask),
    .delay1_p0_addr(d1_p0_addr),
    .delay1_p0_wdata(d1_p0_wdata),
    .delay1_p1_en(d1_p1_en),
    .delay1_p1_addr(d1_p1_addr),
    .delay1_p1_rdata(d1_p1_rdata),
    .delay2_p0_en(d2_p0_en),
    .delay2_p0_we(d2_p0_we),
    .delay2_p0_wmask(d2_p0_wmask),
    .delay2_p0_addr(d2_p0_addr),
    .delay2_p0_wdata(d2_p0_wdata),
    .delay2_p1_en(d2_p1_en),
    .delay2_p1_addr(d2_p1_addr),
    .delay2_p1_rdata(d2_p1_rdata),
    .delay3_p0_en(d3_p0_en),
    .delay3_p0_we(d3_p0_we),
    .delay3_p0_wmask(d3_p0_wmask),
    .delay3_p0_addr(d3_p0_addr),
    .delay3_p0_wdata(d3_p0_wdata),
    .delay3_p1_en(d3_p1_en),
    .delay3_p1_addr(d3_p1_addr),
    .delay3_p1_rdata(d3_p1_rdata),
    .out_valid(out_valid),
    .out_station(out_station),
    .out_index(out_index),
    .out_drop(out_drop),
    .out_i(out_i),
    .out_q(out_q)
  );

  sram_32x256 #(
    .P0_READ(1'b0)
  ) u_fft_delay1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(d1_p0_en), .p0_we(d1_p0_we), .p0_wmask(d1_p0_wmask), .p0_addr(d1_p0_addr), .p0_wdata(d1_p0_wdata),
    .p0_rdata(d1_p0_rdata), .p1_en(d1_p1_en), .p1_addr(d1_p1_addr), .p1_rdata(d1_p1_rdata)
  );

  sram_32x256 #(
    .P0_READ(1'b0)
  ) u_fft_delay2 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(d2_p0_en), .p0_we(d2_p0_we), .p0_wmask(d2_p0_wmask), .p0_addr(d2_p0_addr), .p0_wdata(d2_p0_wdata),
    .p0_rdata(d2_p0_rdata), .p1_en(d2_p1_en), .p1_addr(d2_p1_addr), .p1_rdata(d2_p1_rdata)
  );

  sram_32x256 #(
    .P0_READ(1'b0)
  ) u_fft_delay3 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(d3_p0_en), .p0_we(d3_p0_we), .p0_wmask(d3_p0_wmask), .p0_addr(d3_p0_addr), .p0_wdata(d3_p0_wdata),
    .p0_rdata(d3_p0_rdata), .p1_en(d3_p1_en), .p1_addr(d3_p1_addr), .p1_rdata(d3_p1_rdata)
  );

  // same address written and read in one cycle
  always @(posedge clk) begin
    if (d1_p0_en && d1_p1_en && d1_p0_addr == d1_p1_addr) begin
      $display("delay1: read and write of address %0d in one cycle", d1_p0_addr);
      errors++;
    end
    if (d2_p0_en && d2_p1_en && d2_p0_addr == d2_p1_addr) begin
      $display("delay2: read and write of address %0d in one cycle", d2_p0_addr);
      errors++;
    end
    if (d3_p0_en && d3_p1_en && d3_p0_addr == d3_p1_addr) begin
      $display("delay3: read and write of address %0d in one cycle", d3_p0_addr);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (seen >= out_count) begin
        $display("unexpected output %0d", seen);
        errors++;
      end else if ({out_index, 2'b00, out_drop, out_station, out_q, out_i} !== expected[seen]) begin
        if (errors < 20) begin
          $display("mismatch at output %0d: index %0d station %0d drop %0d got (%0d, %0d), expected %h",
                   seen, out_index, out_station, out_drop, out_i, out_q, expected[seen]);
        end
        errors++;
      end
      seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/in.hex"}, stimulus);
    $readmemh({folder, "/out.hex"}, expected);
    $readmemh({folder, "/meta.hex"}, meta);
    in_count = int'(meta[0]);
    out_count = int'(meta[1]);
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    for (int n = 0; n < in_count; n++) begin
      if (stimulus[n][36]) begin
        repeat (60) @(negedge clk);
        cfg_fft_shift <= meta[2 + run][7:0];
        dp_start <= 1'b1;
        @(negedge clk);
        dp_start <= 1'b0;
        cfg_fft_shift <= 8'h00;
        repeat (5) @(negedge clk);
        run++;
      end
      repeat (int'(stimulus[n][47:40])) @(negedge clk);
      in_valid <= 1'b1;
      in_flush <= stimulus[n][33];
      in_station <= stimulus[n][32];
      in_q <= stimulus[n][31:16];
      in_i <= stimulus[n][15:0];
      @(negedge clk);
      in_valid <= 1'b0;
      in_flush <= 1'b0;
    end
    repeat (100) @(negedge clk);
    if (seen != out_count) begin
      $display("outputs seen %0d, expected %0d", seen, out_count);
      errors++;
    end
    $display("fft256: %0d runs, %0d inputs, %0d outputs checked, %0d errors", run, in_count, seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
