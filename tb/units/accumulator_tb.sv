module accumulator_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic dp_start = 1'b0;
  logic flush_end = 1'b0;
  logic [15:0] cfg_integ_frames = 16'd1;
  logic prod_valid = 1'b0;
  logic [7:0] prod_chan = '0;
  logic prod_last = 1'b0;
  logic prod_drop = 1'b0;
  logic [31:0] prod_re = '0;
  logic [31:0] prod_im = '0;
  logic spec_tready = 1'b1;
  logic [63:0] spec_tdata;
  logic spec_tvalid;
  logic spec_tlast;

  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;
  logic beat_taken;
  logic ev_frame;
  logic ev_overrun;
  logic ev_discard;
  logic ev_packet;

  logic        b0_p0_en, b1_p0_en, b0_p0_we, b1_p0_we, b0_p1_en, b1_p1_en;
  logic [3:0]  b0_p0_wmask, b1_p0_wmask;
  logic [8:0]  b0_p0_addr, b1_p0_addr, b0_p1_addr, b1_p1_addr;
  logic [31:0] b0_p0_wdata, b1_p0_wdata, b0_p0_rdata, b1_p0_rdata, b0_p1_rdata, b1_p1_rdata;

  // expected packets, 256 words each
  logic [63:0] expected [$];
  logic [31:0] sum_re [256];
  logic [31:0] sum_im [256];
  int frames_in_sum = 0;
  int integ = 1;
  int errors = 0;
  int beats = 0;
  int packets = 0;
  int frame_events = 0;
  int overrun_events = 0;
  int discard_events = 0;
  int expected_overruns = 0;
  int expected_discards = 0;
  int expected_frames = 0;
  int ready_percent = 100;
  int gap_max = 0;
  int cycle = 0;
  int packet_start = 0;
  bit full_rate = 1'b1;
  int last_product_cycle = 0;
  int swap_latency = 0;
  bit swap_pending = 1'b0;
  bit quick = 1'b0;

  always #5 clk = !clk;

  spectral_accumulator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .flush_end(flush_end),
    .cfg_integ_frames(cfg_integ_frames),
    .prod_valid(prod_valid),
    .prod_chan(prod_chan),
    .prod_last(prod_last),
    .prod_drop(prod_drop),
    .prod_re(prod_re),
    .prod_im(prod_im),
    .bank0_p0_en(b0_p0_en),
    .bank0_p0_we(b0_p0_we),
    .bank0_p0_wmask(b0_p0_wmask),
    .bank0_p0_addr(b0_p0_addr),
    .bank0_p0_wdata(b0_p0_wdata),
    .bank0_p0_rdata(b0_p0_rdata),
    .bank0_p1_en(b0_p1_en),
    .bank0_p1_addr(b0_p1_addr),
    .bank0_p1_rdata(b0_p1_rdata),
    .bank1_p0_en(b1_p0_en),
    .bank1_p0_we(b1_p0_we),
    .bank1_p0_wmask(b1_p0_wmask),
    .bank1_p0_addr(b1_p0_addr),
    .bank1_p0_wdata(b1_p0_wdata),
    .bank1_p0_rdata(b1_p0_rdata),
    .bank1_p1_en(b1_p1_en),
    .bank1_p1_addr(b1_p1_addr),
    .bank1_p1_rdata(b1_p1_rdata),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_taken(beat_taken),
    .ev_frame(ev_frame),
    .ev_overrun(ev_overrun),
    .ev_discard(ev_discard)
  );

  spec_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_taken(beat_taken),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tready(spec_tready),
    .ev_packet(ev_packet)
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

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse[bit_index] = value[7-bit_index];
    end
  endfunction

  // port rules of the macros
  always @(posedge clk) begin
    if (b0_p0_en && b0_p1_en && b0_p0_addr == b0_p1_addr) begin
      $display("bank0: read and write of address %0d in one cycle", b0_p0_addr);
      errors++;
    end
    if (b1_p0_en && b1_p1_en && b1_p0_addr == b1_p1_addr) begin
      $display("bank1: read and write of address %0d in one cycle", b1_p0_addr);
      errors++;
    end
  end

  // stream sink and checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (spec_tvalid && spec_tready) begin
        if (expected.size() == 0) begin
          $display("beat %0d with no packet expected", beats);
          errors++;
        end else begin
          if (spec_tdata !== expected[0]) begin
            if (errors < 10) begin
              $display("packet %0d beat %0d: got %h expected %h", packets, beats % 256, spec_tdata, expected[0]);
            end
            errors++;
          end
          void'(expected.pop_front());
        end
        if (spec_tlast !== ((beats % 256) == 255)) begin
          $display("tlast wrong on beat %0d", beats);
          errors++;
        end
        if ((beats % 256) == 0) begin
          packet_start = cycle;
          full_rate = (ready_percent == 100);
        end
        beats++;
        if (spec_tlast) begin
          packets++;
          // with the sink always ready a packet goes out at one beat per cycle
          if (full_rate && (cycle - packet_start != 255)) begin
            $display("packet %0d took %0d cycles at full rate", packets, cycle - packet_start + 1);
            errors++;
          end
        end
      end
      // cycles from the last product of an integration to the first beat of its packet
      if (prod_valid && prod_last && !prod_drop && frames_in_sum == integ - 1 && expected.size() == 0) begin
        last_product_cycle = cycle;
        swap_pending = 1'b1;
      end
      if (swap_pending && spec_tvalid) begin
        swap_latency = cycle - last_product_cycle;
        swap_pending = 1'b0;
      end
      frame_events += int'(ev_frame);
      overrun_events += int'(ev_overrun);
      discard_events += int'(ev_discard);
    end
    full_rate = full_rate && (ready_percent == 100);
    cycle++;
  end

  always @(negedge clk) begin
    spec_tready <= ($urandom_range(99) < ready_percent);
  end

  task automatic start(input int frames);
    cfg_integ_frames <= 16'(frames);
    dp_start <= 1'b1;
    @(negedge clk);
    dp_start <= 1'b0;
    cfg_integ_frames <= 16'd7;
    integ = (frames == 0) ? 1 : frames;
    frames_in_sum = 0;
  endtask

  // one frame of products; overrun says whether the bench expects the read-out to be still busy at its end
  task automatic frame(input bit drop, input bit overrun);
    logic [31:0] re;
    logic [31:0] im;
    for (int position = 0; position < 256; position++) begin
      re = $urandom();
      im = $urandom();
      if (position % 37 == 5) begin
        re = 32'h7FFF_FFFF;
        im = 32'h8000_0001;
      end
      prod_valid <= 1'b1;
      prod_chan <= reverse(8'(position));
      prod_last <= (position == 255);
      prod_drop <= drop;
      prod_re <= re;
      prod_im <= im;
      if (!drop) begin
        if (frames_in_sum == 0) begin
          sum_re[reverse(8'(position))] = re;
          sum_im[reverse(8'(position))] = im;
        end else begin
          sum_re[reverse(8'(position))] += re;
          sum_im[reverse(8'(position))] += im;
        end
      end
      @(negedge clk);
      prod_valid <= 1'b0;
      repeat (1 + $urandom_range(gap_max)) @(negedge clk);
    end
    if (!drop) begin
      expected_frames++;
      frames_in_sum++;
      if (frames_in_sum == integ) begin
        frames_in_sum = 0;
        if (overrun) begin
          expected_overruns++;
        end else begin
          for (int chan = 0; chan < 256; chan++) begin
            expected.push_back({sum_im[chan], sum_re[chan]});
          end
        end
      end
    end
  endtask

  task automatic flush;
    repeat (40) @(negedge clk);
    flush_end <= 1'b1;
    @(negedge clk);
    flush_end <= 1'b0;
    if (frames_in_sum != 0) begin
      expected_discards++;
    end
    frames_in_sum = 0;
  endtask

  task automatic drain;
    int guard = 0;
    while ((expected.size() != 0) && (guard < 20000)) begin
      @(negedge clk);
      guard++;
    end
    repeat (20) @(negedge clk);
  endtask

  // counts after every phase, so that errors of two phases cannot cancel in the totals
  task automatic check_events(input string phase);
    if (frame_events != expected_frames || overrun_events != expected_overruns
        || discard_events != expected_discards) begin
      $display("events after %s: frames %0d/%0d overruns %0d/%0d discards %0d/%0d", phase,
               frame_events, expected_frames, overrun_events, expected_overruns, discard_events, expected_discards);
      errors++;
    end
  endtask

  initial begin
    quick = $test$plusargs("quick");
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // integrations of three frames at full rate, a partial one discarded at the flush
    ready_percent = 100;
    start(3);
    for (int n = 0; n < (quick ? 4 : 7); n++) begin
      frame(1'b0, 1'b0);
    end
    flush();
    drain();

    check_events("full rate");

    // slow sink, gaps between products, a dropped frame inside an integration
    ready_percent = 40;
    gap_max = 3;
    start(2);
    frame(1'b0, 1'b0);
    frame(1'b1, 1'b0);
    frame(1'b0, 1'b0);
    frame(1'b0, 1'b0);
    frame(1'b0, 1'b0);
    frame(1'b1, 1'b0);
    flush();
    drain();

    check_events("slow sink");

    // sink stalled: integrations of one frame end while the read-out is busy
    gap_max = 0;
    ready_percent = 0;
    start(1);
    frame(1'b0, 1'b0);
    frame(1'b0, 1'b1);
    frame(1'b0, 1'b1);
    ready_percent = 100;
    repeat (300) @(negedge clk);
    frame(1'b0, 1'b0);
    frame(1'b0, 1'b0);
    flush();
    drain();

    check_events("stalled sink");

    // INTEG_FRAMES = 0 counts as 1, and a start without a flush keeps the bank pointer
    ready_percent = 70;
    start(0);
    frame(1'b0, 1'b0);
    frame(1'b0, 1'b0);
    start(4);
    frame(1'b0, 1'b0);
    frame(1'b0, 1'b0);
    flush();
    drain();

    check_events("start without a flush");
    if (expected.size() != 0) begin
      $display("%0d beats never came", expected.size());
      errors++;
    end
    if (frame_events != expected_frames || overrun_events != expected_overruns
        || discard_events != expected_discards || packets != beats / 256) begin
      $display("events: frames %0d/%0d overruns %0d/%0d discards %0d/%0d packets %0d beats %0d",
               frame_events, expected_frames, overrun_events, expected_overruns,
               discard_events, expected_discards, packets, beats);
      errors++;
    end
    $display("swap latency %0d cycles", swap_latency);
    $display("accumulator: %0d packets, %0d frames, %0d overruns, %0d discards, %0d errors",
             packets, frame_events, overrun_events, discard_events, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
