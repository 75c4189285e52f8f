module pfb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dp_start,
  input  logic               rot_valid,
  input  logic               rot_flush,
  input  logic signed [4:0]  rot_a_i,
  input  logic signed [4:0]  rot_a_q,
  input  logic signed [4:0]  rot_b_i,
  input  logic signed [4:0]  rot_b_q,
  output logic               coeff_p1_en,
  output logic [7:0]         coeff_p1_addr,
  input  logic [31:0]        coeff_p1_rdata,
  output logic               hist_p0_en,
  output logic               hist_p0_we,
  output logic [3:0]         hist_p0_wmask,
  output logic [8:0]         hist_p0_addr,
  output logic [31:0]        hist_p0_wdata,
  output logic               hist_p1_en,
  output logic [8:0]         hist_p1_addr,
  // bits 31:30 of a history word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]        hist_p1_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic               pfb_valid,
  output logic               pfb_station,
  output logic               pfb_flush,
  output logic signed [15:0] pfb_i,
  output logic signed [15:0] pfb_q
);

  logic        branch_clk;
  logic        sample_clk;
  logic        product_clk;
  logic        sum_clk;
  logic [7:0]  branch;
  logic        primed;

  // pipeline of the pair while its memory words are read, stage 0 taken on a valid pair
  logic [4:0]      valid_q;
  logic            pair_flush;
  logic [7:0]      pair_branch;
  logic            pair_primed;
  logic [9:0]      pair_sample_a;
  logic [9:0]      pair_sample_b;
  logic [4:1]      flush_q;
  logic [4:1][7:0] branch_q;
  logic [4:1]      primed_q;
  logic [3:1][9:0] sample_a_q;
  logic [4:1][9:0] sample_b_q;

  logic        station;
  logic [9:0]  sample;
  logic        primed_now;
  logic [9:0]  tap1;
  logic [9:0]  tap2;
  logic [9:0]  tap3;
  logic [9:0]  taps [4];
  logic signed [7:0]  coeff [4];
  logic signed [4:0]  tap_i [4];
  logic signed [4:0]  tap_q [4];

  logic               product_valid;
  logic               product_station;
  logic               product_flush;
  logic [3:0][12:0]   product_i;
  logic [3:0][12:0]   product_q;

  logic               write_valid;
  logic [8:0]         write_addr;
  logic [31:0]        write_data;

  // branch of the sample, and whether a frame has been written since the start
  clock_gate u_branch_gate (
    .clk(clk),
    .en(dp_start || rot_valid),
    .test_en(scan_en),
    .gclk(branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
    end else if (dp_start) begin
      branch <= '0;
    end else begin
      branch <= branch + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (dp_start) begin
      primed <= 1'b0;
    end else if (rot_valid && (branch == 8'd255)) begin
      primed <= 1'b1;
    end
  end

  // reads go out in stage 0 (coefficients and station A) and stage 1 (station B)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], rot_valid};
    end
  end

  clock_gate u_sample_gate (
    .clk(clk),
    .en(rot_valid),
    .test_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    pair_flush <= rot_flush;
    pair_branch <= branch;
    pair_primed <= primed;
    pair_sample_a <= {rot_a_q, rot_a_i};
    pair_sample_b <= {rot_b_q, rot_b_i};
  end

  always_ff @(posedge clk) begin
    flush_q[1] <= pair_flush;
    branch_q[1] <= pair_branch;
    primed_q[1] <= pair_primed;
    sample_a_q[1] <= pair_sample_a;
    sample_b_q[1] <= pair_sample_b;
    for (int stage = 2; stage < 5; stage++) begin
      flush_q[stage] <= flush_q[stage-1];
      branch_q[stage] <= branch_q[stage-1];
      primed_q[stage] <= primed_q[stage-1];
      sample_b_q[stage] <= sample_b_q[stage-1];
    end
    for (int stage = 2; stage < 4; stage++) begin
      sample_a_q[stage] <= sample_a_q[stage-1];
    end
  end

  assign coeff_p1_en = valid_q[0];
  assign coeff_p1_addr = pair_branch;
  assign hist_p1_en = valid_q[0] || valid_q[1];
  assign hist_p1_addr = valid_q[0] ? {1'b0, pair_branch} : {1'b1, branch_q[1]};

  // read data of station A in stage 3, of station B in stage 4
  assign station = valid_q[4];
  assign sample = station ? sample_b_q[4] : sample_a_q[3];
  assign primed_now = station ? primed_q[4] : primed_q[3];

  // Taps older than the start read as zero. Only the first frame after a start needs the mask,
  // because it writes the two older taps of every word back as zero.
  assign tap1 = primed_now ? hist_p1_rdata[9:0] : 10'd0;
  assign tap2 = primed_now ? hist_p1_rdata[19:10] : 10'd0;
  assign tap3 = primed_now ? hist_p1_rdata[29:20] : 10'd0;

  assign taps[0] = sample;
  assign taps[1] = tap1;
  assign taps[2] = tap2;
  assign taps[3] = tap3;

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    assign coeff[tap] = coeff_p1_rdata[8*tap+7:8*tap];
    assign tap_i[tap] = taps[tap][4:0];
    assign tap_q[tap] = taps[tap][9:5];
  end

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      product_valid <= valid_q[3] || valid_q[4];
      write_valid <= valid_q[3] || valid_q[4];
    end
  end

  clock_gate u_product_gate (
    .clk(clk),
    .en(valid_q[3] || valid_q[4]),
    .test_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_station <= station;
    product_flush <= station ? flush_q[4] : flush_q[3];
    for (int tap = 0; tap < 4; tap++) begin
      product_i[tap] <= coeff[tap] * tap_i[tap];
      product_q[tap] <= coeff[tap] * tap_q[tap];
    end
    write_addr <= {station, station ? branch_q[4] : branch_q[3]};
    write_data <= {2'b00, tap2, tap1, sample};
  end

  assign hist_p0_en = write_valid;
  assign hist_p0_we = 1'b1;
  assign hist_p0_wmask = 4'hF;
  assign hist_p0_addr = write_addr;
  assign hist_p0_wdata = write_data;

  // adder tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pfb_valid <= 1'b0;
    end else begin
      pfb_valid <= product_valid;
    end
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .en(product_valid),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    pfb_station <= product_station;
    pfb_flush <= product_flush;
    pfb_i <= 16'($signed(product_i[0])) + 16'($signed(product_i[1])) + 16'($signed(product_i[2]))
           + 16'($signed(product_i[3]));
    pfb_q <= 16'($signed(product_q[0])) + 16'($signed(product_q[1])) + 16'($signed(product_q[2]))
           + 16'($signed(product_q[3]));
  end

endmodule
