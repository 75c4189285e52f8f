module model_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_push,
  input  logic        dp_start,
  input  logic        running,
  input  logic        beat_valid,
  input  logic        beat_flush,
  output logic        beat_switch,
  output logic        ram_p1_en,
  output logic [7:0]  ram_p1_addr,
  input  logic [31:0] ram_p1_rdata,
  output logic        model_active,
  output logic        model_load,
  output logic [10:0] delay_a,
  output logic [10:0] delay_b,
  output logic [31:0] shadow_phase_a,
  output logic [59:0] shadow_rate_a,
  output logic [15:0] shadow_accel_a,
  output logic [31:0] shadow_phase_b,
  output logic [59:0] shadow_rate_b,
  output logic [15:0] shadow_accel_b,
  output logic [3:0]  queue_head,
  output logic [3:0]  queue_tail,
  output logic [4:0]  queue_count,
  output logic [15:0] queued_mask,
  output logic        push_full,
  output logic        model_empty,
  output logic        delay_clamp
);

  localparam int RECORD_WORDS = 11;

  logic        shadow_valid_q;
  logic        active_q;
  logic [3:0]  active_record_q;
  logic        fetch_busy_q;
  logic        fetch_start;
  logic        activate;
  logic        switch_now;
  logic        resume;
  logic        retire;

  // push command, taken on its rising edge
  logic        push_previous_q;
  logic        push_request_q;
  logic        push_accept;
  logic [4:0]  count_base;

  // the edge is acted on one cycle later, so a push written together with RUN lands after the start empties the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_previous_q <= 1'b1;
      push_request_q <= 1'b0;
    end else begin
      push_previous_q <= cfg_push;
      push_request_q <= cfg_push && !push_previous_q;
    end
  end

  assign count_base = dp_start ? 5'd0 : queue_count;
  assign push_accept = push_request_q && (count_base != 5'd16);

  // queue pointers, emptied at a start that keeps a push of the same cycle
  logic head_clk;
  logic tail_clk;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  clock_gate u_head_gate (
    .clk(clk),
    .en(dp_start || fetch_start || !rst_n),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  clock_gate u_tail_gate (
    .clk(clk),
    .en(push_accept || !rst_n),
    .test_en(scan_en),
    .gclk(tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else if (dp_start) begin
      queue_head <= queue_tail;
    end else begin
      queue_head <= queue_head + 4'd1;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else begin
      queue_tail <= queue_tail + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_base + {4'd0, push_accept} - {4'd0, fetch_start};
    end
  end

  // records counted as queued from their push until their segment ends
  logic [15:0] mask_base;
  logic [15:0] mask_set;
  logic [15:0] mask_clear;

  assign mask_base = dp_start ? 16'd0 : queued_mask;
  assign mask_set = push_accept ? (16'd1 << queue_tail) : 16'd0;
  assign mask_clear = retire ? (16'd1 << active_record_q) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_mask <= '0;
    end else begin
      queued_mask <= (mask_base & ~mask_clear) | mask_set;
    end
  end

  // prefetch of the record at the head into the shadow registers
  logic [3:0]  fetch_record_q;
  logic        request_q;
  logic [3:0]  request_word_q;
  logic [2:0]  return_valid_q;
  logic [3:0]  return_word_q [3];
  logic        return_last;

  // a fetch may follow a switch at once, because the rotators take the shadows three cycles after the switch beat
  // and the first word of the next record arrives four cycles after the fetch starts
  assign fetch_start = running && !dp_start && !fetch_busy_q && !shadow_valid_q && (queue_count != 5'd0);
  assign return_last = return_valid_q[2] && (return_word_q[2] == 4'(RECORD_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_busy_q <= 1'b1;
        request_q <= 1'b1;
      end else begin
        if (request_q && (request_word_q == 4'(RECORD_WORDS - 1))) begin
          request_q <= 1'b0;
        end
        if (return_last) begin
          fetch_busy_q <= 1'b0;
        end
      end
    end
  end

  logic record_clk;
  logic request_clk;

  clock_gate u_record_gate (
    .clk(clk),
    .en(fetch_start || !rst_n),
    .test_en(scan_en),
    .gclk(record_clk)
  );

  clock_gate u_request_gate (
    .clk(clk),
    .en(fetch_start || request_q || !rst_n),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_record_q <= '0;
    end else begin
      fetch_record_q <= queue_head;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_word_q <= '0;
    end else if (fetch_start) begin
      request_word_q <= '0;
    end else begin
      request_word_q <= request_word_q + 4'd1;
    end
  end

  assign ram_p1_en = request_q;
  assign ram_p1_addr = {fetch_record_q, request_word_q};

  // read data follows the request by three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_word_q[0] <= '0;
      return_word_q[1] <= '0;
      return_word_q[2] <= '0;
    end else begin
      return_valid_q <= {return_valid_q[1:0], request_q};
      return_word_q[0] <= request_word_q;
      return_word_q[1] <= return_word_q[0];
      return_word_q[2] <= return_word_q[1];
    end
  end

  // shadow registers, one clock gate per record word
  logic [RECORD_WORDS-1:0] word_clk;
  logic [31:0]             shadow_length_q;
  logic [10:0]             shadow_delay_a_q;
  logic [10:0]             shadow_delay_b_q;
  logic                    shadow_clamp_a_q;
  logic                    shadow_clamp_b_q;
  logic [31:0]             length_word;
  logic [10:0]             delay_word;
  logic                    clamp_word;
  logic [31:0]             shadow_rate_low_a_q;
  logic [27:0]             shadow_rate_high_a_q;
  logic [31:0]             shadow_rate_low_b_q;
  logic [27:0]             shadow_rate_high_b_q;

  for (genvar word = 0; word < RECORD_WORDS; word++) begin : g_word_gate
    clock_gate u_gate (
      .clk(clk),
      .en(return_valid_q[2] && (return_word_q[2] == 4'(word))),
      .test_en(scan_en),
      .gclk(word_clk[word])
    );
  end

  // lengths below 16 samples run as 16
  assign length_word = (ram_p1_rdata[31:4] == 28'd0) ? 32'd16 : ram_p1_rdata;

  // delays outside 2 to 2047 are clamped and flagged
  always_comb begin
    clamp_word = 1'b1;
    if (ram_p1_rdata[15:1] == 15'd0) begin
      delay_word = 11'd2;
    end else if (ram_p1_rdata[15:11] != 5'd0) begin
      delay_word = 11'd2047;
    end else begin
      delay_word = ram_p1_rdata[10:0];
      clamp_word = 1'b0;
    end
  end

  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_length_q <= '0;
    end else begin
      shadow_length_q <= length_word;
    end
  end

  always_ff @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delay_a_q <= '0;
      shadow_clamp_a_q <= 1'b0;
    end else begin
      shadow_delay_a_q <= delay_word;
      shadow_clamp_a_q <= clamp_word;
    end
  end

  always_ff @(posedge word_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_phase_a <= '0;
    end else begin
      shadow_phase_a <= ram_p1_rdata;
    end
  end

  always_ff @(posedge word_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_rate_low_a_q <= '0;
    end else begin
      shadow_rate_low_a_q <= ram_p1_rdata;
    end
  end

  always_ff @(posedge word_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_rate_high_a_q <= '0;
    end else begin
      shadow_rate_high_a_q <= ram_p1_rdata[27:0];
    end
  end

  always_ff @(posedge word_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_accel_a <= '0;
    end else begin
      shadow_accel_a <= ram_p1_rdata[15:0];
    end
  end

  always_ff @(posedge word_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_delay_b_q <= '0;
      shadow_clamp_b_q <= 1'b0;
    end else begin
      shadow_delay_b_q <= delay_word;
      shadow_clamp_b_q <= clamp_word;
    end
  end

  always_ff @(posedge word_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_phase_b <= '0;
    end else begin
      shadow_phase_b <= ram_p1_rdata;
    end
  end

  always_ff @(posedge word_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_rate_low_b_q <= '0;
    end else begin
      shadow_rate_low_b_q <= ram_p1_rdata;
    end
  end

  always_ff @(posedge word_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_rate_high_b_q <= '0;
    end else begin
      shadow_rate_high_b_q <= ram_p1_rdata[27:0];
    end
  end

  always_ff @(posedge word_clk[10] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_accel_b <= '0;
    end else begin
      shadow_accel_b <= ram_p1_rdata[15:0];
    end
  end

  assign shadow_rate_a = {shadow_rate_high_a_q, shadow_rate_low_a_q};
  assign shadow_rate_b = {shadow_rate_high_b_q, shadow_rate_low_b_q};

  // segment position
  logic [31:0] remaining_q;
  logic        last_q;
  logic        ended_q;
  logic        drained_q;
  logic        overdue_q;
  logic        sample_beat;

  assign sample_beat = beat_valid && !beat_flush && active_q;

  // the switch is decided on the last beat of a segment, so the next beat already sees the new delay
  assign switch_now = sample_beat && shadow_valid_q && (last_q || ended_q || overdue_q);
  assign activate = running && !dp_start && !active_q && shadow_valid_q;

  // a record loaded after its segment's last sample is made active through model_load before the next sample, two
  // cycles after the last beat at the earliest, so that the last sample has taken its phase before the load replaces it
  assign resume = running && drained_q && shadow_valid_q && !sample_beat;
  assign retire = switch_now || resume || (active_q && !running);
  assign beat_switch = switch_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 1'b0;
      ended_q <= 1'b0;
      drained_q <= 1'b0;
      overdue_q <= 1'b0;
      active_q <= 1'b0;
      shadow_valid_q <= 1'b0;
      model_load <= 1'b0;
      model_empty <= 1'b0;
      delay_clamp <= 1'b0;
      push_full <= 1'b0;
    end else begin
      model_load <= activate || resume;
      model_empty <= sample_beat && ended_q;
      delay_clamp <= (activate || switch_now || resume) && (shadow_clamp_a_q || shadow_clamp_b_q);
      drained_q <= ended_q && !sample_beat && !resume && running;
      push_full <= push_request_q && !push_accept;

      if (return_last) begin
        shadow_valid_q <= 1'b1;
      end

      if (activate || switch_now || resume) begin
        last_q <= 1'b0;
        ended_q <= 1'b0;
        overdue_q <= 1'b0;
        active_q <= 1'b1;
        shadow_valid_q <= 1'b0;
      end else if (sample_beat && last_q) begin
        last_q <= 1'b0;
        ended_q <= 1'b1;
      end else if (sample_beat && ended_q) begin
        ended_q <= 1'b0;
        overdue_q <= 1'b1;
      end else if (sample_beat && !overdue_q) begin
        last_q <= (remaining_q == 32'd2);
      end

      if (!running) begin
        active_q <= 1'b0;
        ended_q <= 1'b0;
        overdue_q <= 1'b0;
        last_q <= 1'b0;
      end
      if (dp_start) begin
        shadow_valid_q <= 1'b0;
      end
    end
  end

  logic remaining_clk;

  clock_gate u_remaining_gate (
    .clk(clk),
    .en(activate || switch_now || resume || (sample_beat && !last_q && !ended_q && !overdue_q) || !rst_n),
    .test_en(scan_en),
    .gclk(remaining_clk)
  );

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
    end else if (activate || switch_now || resume) begin
      remaining_q <= shadow_length_q;
    end else begin
      remaining_q <= remaining_q - 32'd1;
    end
  end

  assign model_active = active_q;

  // active delays
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk(clk),
    .en(activate || switch_now || resume || !rst_n),
    .test_en(scan_en),
    .gclk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_a <= 11'd2;
      delay_b <= 11'd2;
    end else begin
      delay_a <= shadow_delay_a_q;
      delay_b <= shadow_delay_b_q;
    end
  end

  // the active record loads with the delays
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_record_q <= '0;
    end else begin
      active_record_q <= fetch_record_q;
    end
  end

endmodule
