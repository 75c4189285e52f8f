module back_chain_tb;

  localparam int MAX_PAIRS = 16384;
  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic dp_start = 1'b0;
  logic flush_end = 1'b0;
  logic [7:0] cfg_fft_shift = 8'hFF;
  logic [4:0] cfg_xshift = '0;
  logic [15:0] cfg_integ_frames = 16'd1;
  logic rot_valid = 1'b0;
  logic rot_flush = 1'b0;
  logic signed [4:0] rot_a_i = '0;
  logic signed [4:0] rot_a_q = '0;
  logic signed [4:0] rot_b_i = '0;
  logic signed [4:0] rot_b_q = '0;
  logic spec_tready = 1'b1;
  logic [63:0] spec_tdata;
  logic spec_tvalid;
  logic spec_tlast;

  // coefficient port 0 belongs to the bench
  logic        coeff_p0_en = 1'b0;
  logic [7:0]  coeff_p0_addr = '0;
  logic [31:0] coeff_p0_wdata = '0;
  logic [31:0] coeff_p0_rdata;

  logic        coeff_p1_en;
  logic [7:0]  coeff_p1_addr;
  logic [31:0] coeff_p1_rdata;
  logic        hist_p0_en, hist_p0_we, hist_p1_en;
  logic [3:0]  hist_p0_wmask;
  logic [8:0]  hist_p0_addr, hist_p1_addr;
  logic [31:0] hist_p0_wdata, hist_p0_rdata, hist_p1_rdata;

  logic               pfb_valid, pfb_station, pfb_flush;
  logic signed [15:0] pfb_i, pfb_q;

  logic        d1_p0_en, d2_p0_en, d3_p0_en, d1_p0_we, d2_p0_we, d3_p0_we;
  logic [3:0]  d1_p0_wmask, d2_p0_wmask, d3_p0_wmask;
  logic [7:0]  d1_p0_addr, d2_p0_addr, d3_p0_addr, d1_p1_addr, d2_p1_addr, d3_p1_addr;
  logic [31:0] d1_p0_wdata, d2_p0_wdata, d3_p0_wdata, d1_p0_rdata, d2_p0_rdata, d3_p0_rdata;
  logic        d1_p1_en, d2_p1_en, d3_p1_en;
  logic [31:0] d1_p1_rdata, d2_p1_rdata, d3_p1_rdata;

  logic               fft_valid, fft_station, fft_drop;
  logic [7:0]         fft_index;
  logic signed [15:0] fft_i, fft_q;

  logic               prod_valid, prod_last, prod_drop;
  logic [7:0]         prod_chan;
  logic signed [31:0] prod_re, prod_im;

  logic        b0_p0_en, b1_p0_en, b0_p0_we, b1_p0_we, b0_p1_en, b1_p1_en;
  logic [3:0]  b0_p0_wmask, b1_p0_wmask;
  logic [8:0]  b0_p0_addr, b1_p0_addr, b0_p1_addr, b1_p1_addr;
  logic [31:0] b0_p0_wdata, b1_p0_wdata, b0_p0_rdata, b1_p0_rdata, b0_p1_rdata, b1_p1_rdata;

  logic        beat_valid, beat_last, beat_taken;
  logic [63:0] beat_data;
  logic        ev_frame, ev_overrun, ev_discard, ev_packet;

  logic [31:0] coeffs [256];
  logic [31:0] runs [64];
  logic [19:0] pairs [MAX_PAIRS];
  logic [63:0] spectra [MAX_BEATS];
  logic [31:0] meta [5];

  int beats = 0;
  int errors = 0;
  int frames = 0;
  int overruns = 0;
  int discards = 0;
  int packets = 0;
  int last_flush_cycle = 0;
  int last_write_cycle = 0;
  int cycle = 0;
  string folder;

  always #5 clk = !clk;

  pfb u_pfb (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dp_start(dp_start),
    .rot_valid(rot_valid), .rot_flush(rot_flush),
    .rot_a_i(rot_a_i), .rot_a_q(rot_a_q), .rot_b_i(rot_b_i), .rot_b_q(rot_b_q),
    .coeff_p1_en(coeff_p1_en), .coeff_p1_addr(coeff_p1_addr), .coeff_p1_rdata(coeff_p1_rdata),
    .hist_p0_en(hist_p0_en), .hist_p0_we(hist_p0_we), .hist_p0_wmask(hist_p0_wmask),
    .hist_p0_addr(hist_p0_addr), .hist_p0_wdata(hist_p0_wdata),
    .hist_p1_en(hist_p1_en), .hist_p1_addr(hist_p1_addr), .hist_p1_rdata(hist_p1_rdata),
    .pfb_valid(pfb_valid), .pfb_station(pfb_station), .pfb_flush(pfb_flush), .pfb_i(pfb_i), .pfb_q(pfb_q)
  );

  fft256 u_fft (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dp_start(dp_start), .cfg_fft_shift(cfg_fft_shift),
    .in_valid(pfb_valid), .in_station(pfb_station), .in_flush(pfb_flush), .in_i(pfb_i), .in_q(pfb_q),
    .delay1_p0_en(d1_p0_en), .delay1_p0_we(d1_p0_we), .delay1_p0_wmask(d1_p0_wmask),
    .delay1_p0_addr(d1_p0_addr), .delay1_p0_wdata(d1_p0_wdata),
    .delay1_p1_en(d1_p1_en), .delay1_p1_addr(d1_p1_addr), .delay1_p1_rdata(d1_p1_rdata),
    .delay2_p0_en(d2_p0_en), .delay2_p0_we(d2_p0_we), .delay2_p0_wmask(d2_p0_wmask),
    .delay2_p0_addr(d2_p0_addr), .delay2_p0_wdata(d2_p0_wdata),
    .delay2_p1_en(d2_p1_en), .delay2_p1_addr(d2_p1_addr), .delay2_p1_rdata(d2_p1_rdata),
    .delay3_p0_en(d3_p0_en), .delay3_p0_we(d3_p0_we), .delay3_p0_wmask(d3_p0_wmask),
    .delay3_p0_addr(d3_p0_addr), .delay3_p0_wdata(d3_p0_wdata),
    .delay3_p1_en(d3_p1_en), .delay3_p1_addr(d3_p1_addr), .delay3_p1_rdata(d3_p1_rdata),
    .out_valid(fft_valid), .out_station(fft_station), .out_index(fft_index), .out_drop(fft_drop),
    .out_i(fft_i), .out_q(fft_q)
  );

  cross_multiplier u_cross (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dp_start(dp_start), .cfg_xshift(cfg_xshift),
    .in_valid(fft_valid), .in_station(fft_station), .in_index(fft_index), .in_drop(fft_drop),
    .in_i(fft_i), .in_q(fft_q),
    .prod_valid(prod_valid), .prod_chan(prod_chan), .prod_last(prod_last), .prod_drop(prod_drop),
    .prod_re(prod_re), .prod_im(prod_im)
  );

  spectral_accumulator u_acc (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dp_start(dp_start), .flush_end(flush_end),
    .cfg_integ_frames(cfg_integ_frames),
    .prod_valid(prod_valid), .prod_chan(prod_chan), .prod_last(prod_last), .prod_drop(prod_drop),
    .prod_re(prod_re), .prod_im(prod_im),
    .bank0_p0_en(b0_p0_en), .bank0_p0_we(b0_p0_we), .bank0_p0_wmask(b0_p0_wmask), .bank0_p0_addr(b0_p0_addr),
    .bank0_p0_wdata(b0_p0_wdata), .bank0_p0_rdata(b0_p0_rdata),
    .bank0_p1_en(b0_p1_en), .bank0_p1_addr(b0_p1_addr), .bank0_p1_rdata(b0_p1_rdata),
    .bank1_p0_en(b1_p0_en), .bank1_p0_we(b1_p0_we), .bank1_p0_wmask(b1_p0_wmask), .bank1_p0_addr(b1_p0_addr),
    .bank1_p0_wdata(b1_p0_wdata), .bank1_p0_rdata(b1_p0_rdata),
    .bank1_p1_en(b1_p1_en), .bank1_p1_addr(b1_p1_addr), .bank1_p1_rdata(b1_p1_rdata),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_last(beat_last), .beat_taken(beat_taken),
    .ev_frame(ev_frame), .ev_overrun(ev_overrun), .ev_discard(ev_discard)
  );

  spec_egress u_egress (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .beat_valid(beat_valid), .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_taken(beat_taken), .spec_tdata(spec_tdata), .spec_tvalid(spec_tvalid), .spec_tlast(spec_tlast),
    .spec_tready(spec_tready), .ev_packet(ev_packet)
  );

  sram_32x256 u_coeff_ram (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(coeff_p0_en), .p0_we(1'b1), .p0_wmask(4'hF), .p0_addr(coeff_p0_addr), .p0_wdata(coeff_p0_wdata),
    .p0_rdata(coeff_p0_rdata), .p1_en(coeff_p1_en), .p1_addr(coeff_p1_addr), .p1_rdata(coeff_p1_rdata)
  );

  sram_32x512 #(
    .P0_READ(1'b0)
  ) u_history_ram (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(hist_p0_en), .p0_we(hist_p0_we), .p0_wmask(hist_p0_wmask), .p0_addr(hist_p0_addr),
    .p0_wdata(hist_p0_wdata), .p0_rdata(hist_p0_rdata),
    .p1_en(hist_p1_en), .p1_addr(hist_p1_addr), .p1_rdata(hist_p1_rdata)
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

  sram_32x512 u_acc_bank0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(b0_p0_en), .p0_we(b0_p0_we), .p0_wmask(b0_p0_wmask), .p0_addr(b0_p0_addr), .p0_wdata(b0_p0_wdata),
    .p0_rdata(b0_p0_rdata), .p1_en(b0_p1_en), .p1_addr(b0_p1_addr), .p1_rdata(b0_p1_rdata)
  );

  sram_32x512 u_acc_bank1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .p0_en(b1_p0_en), .p0_we(b1_p0_we), .p0_wmask(b1_p0_wmask), .p0_addr(b1_p0_addr), .p0_wdata(b1_p0_wdata),
    .p0_rdata(b1_p0_rdata), .p1_en(b1_p1_en), .p1_addr(b1_p1_addr), .p1_rdata(b1_p1_rdata)
  );

  function automatic void collision(input string memory);
    $display("%s: read and write of one address at cycle %0d", memory, cycle);
    errors++;
  endfunction

  // same address read and written in one cycle, on any memory of the chain
  always @(posedge clk) begin
    if (hist_p0_en && hist_p1_en && hist_p0_addr == hist_p1_addr) collision("history");
    if (d1_p0_en && d1_p1_en && d1_p0_addr == d1_p1_addr) collision("delay1");
    if (d2_p0_en && d2_p1_en && d2_p0_addr == d2_p1_addr) collision("delay2");
    if (d3_p0_en && d3_p1_en && d3_p0_addr == d3_p1_addr) collision("delay3");
    if (b0_p0_en && b0_p1_en && b0_p0_addr == b0_p1_addr) collision("bank0");
    if (b1_p0_en && b1_p1_en && b1_p0_addr == b1_p1_addr) collision("bank1");
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (spec_tvalid && spec_tready) begin
        if (beats >= int'(meta[2]) * 256) begin
          $display("beat %0d beyond the expected packets", beats);
          errors++;
        end else if (spec_tdata !== spectra[beats] || spec_tlast !== (beats % 256 == 255)) begin
          if (errors < 10) begin
            $display("beat %0d (packet %0d channel %0d): got %h expected %h", beats, beats / 256, beats % 256,
                     spec_tdata, spectra[beats]);
          end
          errors++;
        end
        beats++;
      end
      frames += int'(ev_frame);
      overruns += int'(ev_overrun);
      discards += int'(ev_discard);
      packets += int'(ev_packet);
      if (rot_valid && rot_flush) begin
        last_flush_cycle = cycle;
      end
      if ((b0_p0_en && b0_p0_we) || (b1_p0_en && b1_p0_we)) begin
        last_write_cycle = cycle;
      end
    end
  end

  always @(negedge clk) begin
    spec_tready <= ($urandom_range(9) != 0);
  end

  initial begin
    int pair_index;
    int drain_cycles;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/coeff.hex"}, coeffs);
    $readmemh({folder, "/runs.hex"}, runs);
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/spectra.hex"}, spectra);
    $readmemh({folder, "/meta.hex"}, meta);
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    for (int branch = 0; branch < 256; branch++) begin
      coeff_p0_en <= 1'b1;
      coeff_p0_addr <= 8'(branch);
      coeff_p0_wdata <= coeffs[branch];
      @(negedge clk);
    end
    coeff_p0_en <= 1'b0;
    repeat (5) @(negedge clk);

    pair_index = 0;
    for (int run = 0; run < int'(meta[0]); run++) begin
      cfg_fft_shift <= runs[5*run][7:0];
      cfg_xshift <= runs[5*run+1][4:0];
      cfg_integ_frames <= runs[5*run+2][15:0];
      dp_start <= 1'b1;
      @(negedge clk);
      dp_start <= 1'b0;
      cfg_fft_shift <= 8'h00;
      cfg_xshift <= 5'd7;
      cfg_integ_frames <= 16'd5;
      for (int n = 0; n < int'(runs[5*run+3]) + 256; n++) begin
        rot_valid <= 1'b1;
        if (n < int'(runs[5*run+3])) begin
          {rot_b_q, rot_b_i, rot_a_q, rot_a_i} <= pairs[pair_index];
          rot_flush <= 1'b0;
          pair_index++;
        end else begin
          {rot_b_q, rot_b_i, rot_a_q, rot_a_i} <= '0;
          rot_flush <= 1'b1;
        end
        @(negedge clk);
        rot_valid <= 1'b0;
        rot_flush <= 1'b0;
        repeat (1 + $urandom_range(int'(runs[5*run+4]))) @(negedge clk);
      end
      repeat (95) @(negedge clk);
      flush_end <= 1'b1;
      @(negedge clk);
      flush_end <= 1'b0;
      drain_cycles = last_write_cycle - last_flush_cycle;
      $display("run %0d: last accumulator write %0d cycles after the last flush pair", run, drain_cycles);
      repeat (600) @(negedge clk);
    end
    repeat (3000) @(negedge clk);

    if (beats != int'(meta[2]) * 256 || packets != int'(meta[2]) || frames != int'(meta[3])
        || discards != int'(meta[4]) || overruns != 0) begin
      $display("counts: beats %0d packets %0d/%0d frames %0d/%0d discards %0d/%0d overruns %0d", beats, packets,
               meta[2], frames, meta[3], discards, meta[4], overruns);
      errors++;
    end
    $display("back chain: %0d packets, %0d frames, %0d discards, %0d errors", packets, frames, discards, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
