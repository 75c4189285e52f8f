module spectral_accumulator #(
  parameter int CREDITS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dp_start,
  input  logic               flush_end,
  input  logic [15:0]        cfg_integ_frames,
  input  logic               prod_valid,
  input  logic [7:0]         prod_chan,
  input  logic               prod_last,
  input  logic               prod_drop,
  input  logic [31:0]        prod_re,
  input  logic [31:0]        prod_im,
  output logic               bank0_p0_en,
  output logic               bank0_p0_we,
  output logic [3:0]         bank0_p0_wmask,
  output logic [8:0]         bank0_p0_addr,
  output logic [31:0]        bank0_p0_wdata,
  input  logic [31:0]        bank0_p0_rdata,
  output logic               bank0_p1_en,
  output logic [8:0]         bank0_p1_addr,
  input  logic [31:0]        bank0_p1_rdata,
  output logic               bank1_p0_en,
  output logic               bank1_p0_we,
  output logic [3:0]         bank1_p0_wmask,
  output logic [8:0]         bank1_p0_addr,
  output logic [31:0]        bank1_p0_wdata,
  input  logic [31:0]        bank1_p0_rdata,
  output logic               bank1_p1_en,
  output logic [8:0]         bank1_p1_addr,
  input  logic [31:0]        bank1_p1_rdata,
  output logic               beat_valid,
  output logic [63:0]        beat_data,
  output logic               beat_last,
  input  logic               beat_taken,
  output logic               ev_frame,
  output logic               ev_overrun,
  output logic               ev_discard
);

  logic [15:0] last_frame;
  logic [15:0] frame_count;
  logic        active_bank;
  logic        accept;
  logic        integration_end;

  // product held while its real and imaginary words go out one after the other
  logic        hold_valid;
  logic        hold_imag;
  logic        hold_bank;
  logic        hold_first;
  logic [7:0]  hold_chan;
  logic [31:0] hold_re;
  logic [31:0] hold_im;

  // read-modify-write pipeline, one word per stage: read, wait, wait, capture, add, write. The read stage is
  // combinational, so the registered stages are numbered 1 to 5.
  logic        read_valid;
  logic        read_bank;
  logic        read_first;
  logic [8:0]  read_addr;
  logic [31:0] read_value;
  logic        op_valid [1:5];
  logic [5:1]  op_bank;
  logic [5:1]  op_first;
  logic [5:1][8:0] op_addr;
  logic [5:1][31:0] op_value;
  logic [31:0] acc_old;
  logic [31:0] acc_addend;
  logic [31:0] acc_sum;

  // read-out of the idle bank
  logic        readout_busy;
  logic        readout_bank;
  logic        readout_drain;
  logic        readout_issuing;
  logic [7:0]  readout_chan;
  logic [2:0]  credits;
  logic        readout_issue;
  logic [2:0]  readout_flight;
  logic [2:0]  readout_last;
  logic        pending;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  logic last_frame_clk;

  clock_gate u_last_frame_gate (
    .clk(clk),
    .en(dp_start || !rst_n),
    .test_en(scan_en),
    .gclk(last_frame_clk)
  );

  always_ff @(posedge last_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame <= '0;
    end else begin
      last_frame <= (cfg_integ_frames == 16'd0) ? 16'd0 : cfg_integ_frames - 16'd1;
    end
  end

  // frame and integration bookkeeping, at the product that enters
  assign accept = prod_valid && !prod_drop;
  assign integration_end = accept && prod_last && (frame_count == last_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      ev_frame <= 1'b0;
      ev_overrun <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      ev_frame <= accept && prod_last;
      ev_overrun <= integration_end && readout_busy;
      ev_discard <= flush_end && (frame_count != 16'd0);
      if (integration_end && !readout_busy) begin
        active_bank <= !active_bank;
      end
    end
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .en(dp_start || flush_end || (accept && prod_last) || !rst_n),
    .test_en(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (dp_start || flush_end || integration_end) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_imag <= 1'b0;
    end else begin
      hold_valid <= accept;
      hold_imag <= hold_valid;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(clk),
    .en(accept),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bank <= active_bank;
    hold_first <= (frame_count == 16'd0);
    hold_chan <= prod_chan;
    hold_re <= prod_re;
    hold_im <= prod_im;
  end

  assign read_valid = hold_valid || hold_imag;
  assign read_bank = hold_bank;
  assign read_first = hold_first;
  assign read_addr = {hold_imag, hold_chan};
  assign read_value = hold_imag ? hold_im : hold_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 6; stage++) begin
        op_valid[stage] <= 1'b0;
      end
    end else begin
      op_valid[1] <= read_valid;
      for (int stage = 2; stage < 6; stage++) begin
        op_valid[stage] <= op_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    op_bank[1] <= read_bank;
    op_first[1] <= read_first;
    op_addr[1] <= read_addr;
    op_value[1] <= read_value;
    for (int stage = 2; stage < 6; stage++) begin
      op_bank[stage] <= op_bank[stage-1];
      op_first[stage] <= op_first[stage-1];
      op_addr[stage] <= op_addr[stage-1];
      op_value[stage] <= op_value[stage-1];
    end
  end

  // the old word arrives three cycles after its read. The first frame of an integration writes, so its old word is
  // taken as zero here, one stage ahead of the adder, to keep the adder stage free for the saturation of a later
  // revision.
  assign acc_addend = op_first[3] ? 32'd0 : (op_bank[3] ? bank1_p1_rdata : bank0_p1_rdata);

  logic addend_clk;

  clock_gate u_addend_gate (
    .clk(clk),
    .en(op_valid[3]),
    .test_en(scan_en),
    .gclk(addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    acc_old <= acc_addend;
  end

  // accumulator adder
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .en(op_valid[4]),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    acc_sum <= acc_old + op_value[4];
  end

  // read-out starts once the last write into its bank has gone out
  assign pending = ((hold_valid || hold_imag) && (hold_bank == readout_bank))
                || (op_valid[1] && (op_bank[1] == readout_bank))
                || (op_valid[2] && (op_bank[2] == readout_bank))
                || (op_valid[3] && (op_bank[3] == readout_bank))
                || (op_valid[4] && (op_bank[4] == readout_bank))
                || (op_valid[5] && (op_bank[5] == readout_bank));

  assign readout_issue = readout_issuing && (credits != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      readout_bank <= 1'b0;
      readout_drain <= 1'b0;
      readout_issuing <= 1'b0;
      readout_flight <= '0;
      readout_last <= '0;
      credits <= 3'(CREDITS);
    end else begin
      if (integration_end && !readout_busy) begin
        readout_busy <= 1'b1;
        readout_bank <= active_bank;
        readout_drain <= 1'b1;
      end else if (beat_valid && beat_last) begin
        readout_busy <= 1'b0;
      end
      if (readout_drain && !pending) begin
        readout_drain <= 1'b0;
        readout_issuing <= 1'b1;
      end else if (readout_issue && readout_chan == 8'd255) begin
        readout_issuing <= 1'b0;
      end
      readout_flight <= {readout_flight[1:0], readout_issue};
      readout_last <= {readout_last[1:0], readout_issue && readout_chan == 8'd255};
      credits <= credits + 3'(beat_taken) - 3'(readout_issue);
    end
  end

  logic channel_clk;

  clock_gate u_channel_gate (
    .clk(clk),
    .en(readout_issue || !rst_n),
    .test_en(scan_en),
    .gclk(channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_chan <= '0;
    end else begin
      readout_chan <= readout_chan + 8'd1;
    end
  end

  assign beat_valid = readout_flight[2];
  assign beat_last = readout_last[2];
  assign beat_data = readout_bank ? {bank1_p0_rdata, bank1_p1_rdata} : {bank0_p0_rdata, bank0_p1_rdata};

  // bank ports, read-out on both ports of its bank, else read on port 1 and write on port 0
  always_comb begin
    bank0_p1_en = 1'b0;
    bank0_p1_addr = read_addr;
    bank1_p1_en = 1'b0;
    bank1_p1_addr = read_addr;
    bank0_p0_en = 1'b0;
    bank0_p0_we = 1'b1;
    bank0_p0_addr = op_addr[5];
    bank1_p0_en = 1'b0;
    bank1_p0_we = 1'b1;
    bank1_p0_addr = op_addr[5];
    if (readout_issue && !readout_bank) begin
      bank0_p1_en = 1'b1;
      bank0_p1_addr = {1'b0, readout_chan};
      bank0_p0_en = 1'b1;
      bank0_p0_we = 1'b0;
      bank0_p0_addr = {1'b1, readout_chan};
    end else begin
      bank0_p1_en = read_valid && !read_first && !read_bank;
      bank0_p0_en = op_valid[5] && !op_bank[5];
    end
    if (readout_issue && readout_bank) begin
      bank1_p1_en = 1'b1;
      bank1_p1_addr = {1'b0, readout_chan};
      bank1_p0_en = 1'b1;
      bank1_p0_we = 1'b0;
      bank1_p0_addr = {1'b1, readout_chan};
    end else begin
      bank1_p1_en = read_valid && !read_first && read_bank;
      bank1_p0_en = op_valid[5] && op_bank[5];
    end
  end

  assign bank0_p0_wmask = 4'hF;
  assign bank0_p0_wdata = acc_sum;
  assign bank1_p0_wmask = 4'hF;
  assign bank1_p0_wdata = acc_sum;

endmodule
