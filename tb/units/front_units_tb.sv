`timescale 1ns / 1ps

module front_units_tb;

  localparam int TONE_TRACKERS = 3;
  localparam int FLUSH_DRAIN = 96;
  localparam int LATENCY = 7;
  localparam real PERIOD = 11.111;
  localparam real PI = 3.14159265358979323846;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 32;
  localparam int MAX_INTERVALS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  logic [7:0]                        samp_tdata = '0;
  logic                              samp_tvalid = 1'b0;
  logic                              cfg_run = 1'b0;
  logic                              cfg_push = 1'b0;
  logic [23:0]                       cfg_tone_interval = 24'd100;
  logic [2*TONE_TRACKERS-1:0][31:0]  cfg_freq = '0;
  logic                              model_p0_en = 1'b0;
  logic [7:0]                        model_p0_addr = '0;
  logic [31:0]                       model_p0_wdata = '0;

  // front end
  logic        samp_tready;
  logic        beat_valid;
  logic        beat_flush;
  logic [3:0]  beat_a;
  logic [3:0]  beat_b;
  logic        dp_start;
  logic        running;
  logic        flushing;
  logic        wait_model;
  logic        flush_end;
  logic        beat_switch;
  logic        model_active;
  logic        model_load;
  logic [10:0] delay_a;
  logic [10:0] delay_b;
  logic [31:0] shadow_phase_a;
  logic [59:0] shadow_rate_a;
  logic [15:0] shadow_accel_a;
  logic [31:0] shadow_phase_b;
  logic [59:0] shadow_rate_b;
  logic [15:0] shadow_accel_b;
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [15:0] queued_mask;
  logic        push_full;
  logic        model_empty;
  logic        delay_clamp;
  logic        model_p1_en;
  logic [7:0]  model_p1_addr;
  logic [31:0] model_p1_rdata;

  samp_ingress #(
    .FLUSH_DRAIN(FLUSH_DRAIN)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .samp_tdata(samp_tdata),
    .samp_tvalid(samp_tvalid),
    .samp_tready(samp_tready),
    .cfg_run(cfg_run),
    .model_active(model_active),
    .beat_valid(beat_valid),
    .beat_flush(beat_flush),
    .beat_a(beat_a),
    .beat_b(beat_b),
    .dp_start(dp_start),
    .running(running),
    .flushing(flushing),
    .wait_model(wait_model),
    .flush_end(flush_end)
  );

  model_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_push(cfg_push),
    .dp_start(dp_start),
    .running(running),
    .beat_valid(beat_valid),
    .beat_flush(beat_flush),
    .beat_switch(beat_switch),
    .ram_p1_en(model_p1_en),
    .ram_p1_addr(model_p1_addr),
    .ram_p1_rdata(model_p1_rdata),
    .model_active(model_active),
    .model_load(model_load),
    .delay_a(delay_a),
    .delay_b(delay_b),
    .shadow_phase_a(shadow_phase_a),
    .shadow_rate_a(shadow_rate_a),
    .shadow_accel_a(shadow_accel_a),
    .shadow_phase_b(shadow_phase_b),
    .shadow_rate_b(shadow_rate_b),
    .shadow_accel_b(shadow_accel_b),
    .queue_head(queue_head),
    .queue_tail(queue_tail),
    .queue_count(queue_count),
    .queued_mask(queued_mask),
    .push_full(push_full),
    .model_empty(model_empty),
    .delay_clamp(delay_clamp)
  );

  logic [31:0] model_p0_rdata;

  sram_32x256 u_model_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .p0_en(model_p0_en),
    .p0_we(1'b1),
    .p0_wmask(4'hf),
    .p0_addr(model_p0_addr),
    .p0_wdata(model_p0_wdata),
    .p0_rdata(model_p0_rdata),
    .p1_en(model_p1_en),
    .p1_addr(model_p1_addr),
    .p1_rdata(model_p1_rdata)
  );

  // one delay buffer and rotator per station
  logic [1:0]              delayed_valid;
  logic [1:0]              delayed_flush;
  logic [1:0]              delayed_switch;
  logic [1:0]              delayed_zero;
  logic [1:0][3:0]         delayed_sample;
  logic [1:0]              rot_valid;
  logic [1:0]              rot_flush;
  logic [1:0]              rot_zero;
  logic signed [4:0]       rot_i [2];
  logic signed [4:0]       rot_q [2];
  logic [1:0]              ram_p0_en;
  logic [1:0]              ram_p0_we;
  logic [1:0][9:0]         ram_p0_addr;
  logic [1:0][7:0]         ram_p0_wdata;
  logic [1:0]              ram_p1_en;
  logic [1:0][9:0]         ram_p1_addr;
  logic [1:0][7:0]         ram_p1_rdata;
  logic [1:0][0:0]         ram_p0_wmask;
  logic [1:0][7:0]         ram_p0_rdata;

  for (genvar station = 0; station < 2; station++) begin : g_station
    delay_buffer u_delay (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .dp_start(dp_start),
      .beat_valid(beat_valid),
      .beat_flush(beat_flush),
      .beat_switch(beat_switch),
      .beat_sample(station == 0 ? beat_a : beat_b),
      .delay(station == 0 ? delay_a : delay_b),
      .ram_p0_en(ram_p0_en[station]),
      .ram_p0_we(ram_p0_we[station]),
      .ram_p0_wmask(ram_p0_wmask[station]),
      .ram_p0_addr(ram_p0_addr[station]),
      .ram_p0_wdata(ram_p0_wdata[station]),
      .ram_p1_en(ram_p1_en[station]),
      .ram_p1_addr(ram_p1_addr[station]),
      .ram_p1_rdata(ram_p1_rdata[station]),
      .out_valid(delayed_valid[station]),
      .out_flush(delayed_flush[station]),
      .out_switch(delayed_switch[station]),
      .out_zero(delayed_zero[station]),
      .out_sample(delayed_sample[station])
    );

    sram_8x1024 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .p0_en(ram_p0_en[station]),
      .p0_we(ram_p0_we[station]),
      .p0_wmask(ram_p0_wmask[station]),
      .p0_addr(ram_p0_addr[station]),
      .p0_wdata(ram_p0_wdata[station]),
      .p0_rdata(ram_p0_rdata[station]),
      .p1_en(ram_p1_en[station]),
      .p1_addr(ram_p1_addr[station]),
      .p1_rdata(ram_p1_rdata[station])
    );

    fringe_rotator u_rotator (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(delayed_valid[station]),
      .in_flush(delayed_flush[station]),
      .in_zero(delayed_zero[station]),
      .in_switch(delayed_switch[station]),
      .in_sample(delayed_sample[station]),
      .model_load(model_load),
      .shadow_phase(station == 0 ? shadow_phase_a : shadow_phase_b),
      .shadow_rate(station == 0 ? shadow_rate_a : shadow_rate_b),
      .shadow_accel(station == 0 ? shadow_accel_a : shadow_accel_b),
      .out_valid(rot_valid[station]),
      .out_flush(rot_flush[station]),
      .out_zero(rot_zero[station]),
      .out_i(rot_i[station]),
      .out_q(rot_q[station])
    );
  end

  logic [2*TONE_TRACKERS-1:0][31:0] res_i;
  logic [2*TONE_TRACKERS-1:0][31:0] res_q;
  logic [2*TONE_TRACKERS-1:0][31:0] res_seq;
  logic                             tone_ready;

  tone_bank #(
    .TONE_TRACKERS(TONE_TRACKERS)
  ) u_tones (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dp_start(dp_start),
    .cfg_tone_interval(cfg_tone_interval),
    .cfg_freq(cfg_freq),
    .a_valid(rot_valid[0]),
    .a_flush(rot_flush[0]),
    .a_zero(rot_zero[0]),
    .a_i(rot_i[0]),
    .a_q(rot_q[0]),
    .b_valid(rot_valid[1]),
    .b_flush(rot_flush[1]),
    .b_zero(rot_zero[1]),
    .b_i(rot_i[1]),
    .b_q(rot_q[1]),
    .res_i(res_i),
    .res_q(res_q),
    .res_seq(res_seq),
    .tone_ready(tone_ready)
  );

  // sine and cosine table against the formula
  logic [7:0]        table_index = '0;
  logic signed [5:0] table_cosine;
  logic signed [5:0] table_sine;

  sincos_table u_table_check (
    .index(table_index),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  function automatic int reference_sine(input int k);
    real value;
    value = 31.0 * $sin(2.0 * PI * real'(k) / 256.0);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int reference_cosine(input int k);
    return reference_sine((k + 64) % 256);
  endfunction

  function automatic int level(input logic magnitude, input logic negative);
    int value;
    value = magnitude ? 3 : 1;
    return negative ? -value : value;
  endfunction

  function automatic int scale(input int product);
    int shifted;
    shifted = (product + 4) >>> 3;
    if (shifted > 15) begin
      return 15;
    end
    if (shifted < -15) begin
      return -15;
    end
    return shifted;
  endfunction

  // model records: index 0 is station A, 1 is station B
  int          record_length [MAX_RECORDS];
  int          record_delay [MAX_RECORDS][2];
  logic [31:0] record_phase [MAX_RECORDS][2];
  logic [59:0] record_rate [MAX_RECORDS][2];
  logic [15:0] record_accel [MAX_RECORDS][2];
  int          record_slot [MAX_RECORDS];

  function automatic int clamp_delay(input int delay);
    if (delay < 2) begin
      return 2;
    end
    if (delay > 2047) begin
      return 2047;
    end
    return delay;
  endfunction

  function automatic logic clamped(input int record);
    return (clamp_delay(record_delay[record][0]) != record_delay[record][0]) || (clamp_delay(record_delay[record][1]) != record_delay[record][1]);
  endfunction

  // reference of the delayed and rotated streams
  logic [3:0]  beat_sample_ref [MAX_BEATS][2];
  int          beat_count;
  int          first_record;
  int          records_queued;
  int          current_record;
  int          segment_left;
  logic        segment_overdue;
  logic [59:0] phase_ref [2];
  logic [59:0] rate_ref [2];
  logic [15:0] accel_ref [2];
  int          delay_ref [2];
  int          expect_model_empty;
  int          expect_delay_clamp;

  typedef struct {
    int   accept_cycle;
    logic zero [2];
    int   out_i [2];
    int   out_q [2];
  } rotated_t;

  rotated_t expected_queue [$];

  task automatic load_record(input int record);
    for (int station = 0; station < 2; station++) begin
      phase_ref[station] = {record_phase[record][station], 28'd0};
      rate_ref[station] = record_rate[record][station];
      accel_ref[station] = record_accel[record][station];
      delay_ref[station] = clamp_delay(record_delay[record][station]);
    end
    segment_left = (record_length[record] < 16) ? 16 : record_length[record];
    segment_overdue = 1'b0;
    if (clamped(record)) begin
      expect_delay_clamp++;
    end
  endtask

  task automatic reference_beat(input logic [7:0] data);
    rotated_t entry;
    int n;
    int source;
    int table_index_ref;
    int cosine;
    int sine;
    int level_i;
    int level_q;
    n = beat_count;
    beat_sample_ref[n][0] = data[3:0];
    beat_sample_ref[n][1] = data[7:4];
    entry.accept_cycle = cycle;
    for (int station = 0; station < 2; station++) begin
      source = n - delay_ref[station];
      entry.zero[station] = (source < 0);
      table_index_ref = int'(phase_ref[station][59:52]);
      cosine = reference_cosine(table_index_ref);
      sine = reference_sine(table_index_ref);
      if (source < 0) begin
        level_i = 0;
        level_q = 0;
      end else begin
        level_i = level(beat_sample_ref[source][station][0], beat_sample_ref[source][station][1]);
        level_q = level(beat_sample_ref[source][station][2], beat_sample_ref[source][station][3]);
      end
      entry.out_i[station] = scale(level_i * cosine + level_q * sine);
      entry.out_q[station] = scale(level_q * cosine - level_i * sine);
    end
    expected_queue.push_back(entry);
    beat_count++;
  endtask

  // step after each sample, or switch after the last sample of a segment
  // once the queue has run dry the switch sample is free, and it is taken from the sequencer
  task automatic reference_step(input logic switched);
    logic switch_expected;
    if (!segment_overdue) begin
      segment_left--;
    end
    switch_expected = (segment_left == 0) && (current_record + 1 < first_record + records_queued);
    if (segment_overdue) begin
      if (switched && !switch_expected) begin
        fail("switch without a queued record");
      end
    end else if (switched != switch_expected) begin
      fail($sformatf("switch %0d at sample %0d, expected %0d", switched, beat_count - 1, switch_expected));
    end
    if (switched) begin
      current_record++;
      load_record(current_record);
    end else begin
      if ((segment_left == 0) && !segment_overdue) begin
        segment_overdue = 1'b1;
        expect_model_empty++;
      end
      for (int station = 0; station < 2; station++) begin
        phase_ref[station] = phase_ref[station] + rate_ref[station];
        rate_ref[station] = rate_ref[station] + {{44{accel_ref[station][15]}}, accel_ref[station]};
      end
    end
  endtask

  // reference of the tone trackers
  int          interval_ref;
  logic        tone_started [2];
  int          tone_position [2];
  int          tone_seq [2];
  logic [31:0] tone_psi [2][TONE_TRACKERS];
  logic [31:0] tone_freq [2][TONE_TRACKERS];
  logic [31:0] tone_acc_i [2][TONE_TRACKERS];
  logic [31:0] tone_acc_q [2][TONE_TRACKERS];
  logic [31:0] tone_result_i [2][MAX_INTERVALS][TONE_TRACKERS];
  logic [31:0] tone_result_q [2][MAX_INTERVALS][TONE_TRACKERS];

  task automatic reference_tone(input int station, input logic zero, input int sample_i, input int sample_q);
    int table_index_ref;
    int mix_i;
    int mix_q;
    if (!tone_started[station] && zero) begin
      return;
    end
    tone_started[station] = 1'b1;
    for (int tracker = 0; tracker < TONE_TRACKERS; tracker++) begin
      table_index_ref = int'(tone_psi[station][tracker][31:24]);
      mix_i = sample_i * reference_cosine(table_index_ref) + sample_q * reference_sine(table_index_ref);
      mix_q = sample_q * reference_cosine(table_index_ref) - sample_i * reference_sine(table_index_ref);
      if (tone_position[station] == 0) begin
        tone_acc_i[station][tracker] = mix_i;
        tone_acc_q[station][tracker] = mix_q;
      end else begin
        tone_acc_i[station][tracker] = tone_acc_i[station][tracker] + mix_i;
        tone_acc_q[station][tracker] = tone_acc_q[station][tracker] + mix_q;
      end
      tone_psi[station][tracker] = tone_psi[station][tracker] + tone_freq[station][tracker];
    end
    tone_position[station]++;
    if (tone_position[station] == interval_ref) begin
      tone_position[station] = 0;
      tone_seq[station]++;
      for (int tracker = 0; tracker < TONE_TRACKERS; tracker++) begin
        tone_result_i[station][tone_seq[station]][tracker] = tone_acc_i[station][tracker];
        tone_result_q[station][tone_seq[station]][tracker] = tone_acc_q[station][tracker];
      end
    end
  endtask

  task automatic reset_reference();
    beat_count = 0;
    expected_queue.delete();
    current_record = first_record;
    segment_overdue = 1'b0;
    interval_ref = (cfg_tone_interval == 0) ? 1 : int'(cfg_tone_interval);
    for (int station = 0; station < 2; station++) begin
      tone_started[station] = 1'b0;
      tone_position[station] = 0;
      tone_seq[station] = 0;
      for (int tracker = 0; tracker < TONE_TRACKERS; tracker++) begin
        tone_psi[station][tracker] = '0;
        tone_freq[station][tracker] = cfg_freq[station * TONE_TRACKERS + tracker];
      end
    end
  endtask

  // monitors
  logic        accepted_last = 1'b0;
  int          flush_pairs = 0;
  int          last_flush_cycle = -100;
  int          last_rot_cycle = -100;
  int          flush_end_cycle = -1;
  int          model_empty_seen = 0;
  int          delay_clamp_seen = 0;
  int          push_full_seen = 0;
  int          seq_seen [2] = '{0, 0};
  int          intervals_checked = 0;
  int          samples_checked = 0;
  logic        seq_changed = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // ingress handshake rules
      if (samp_tready && accepted_last) begin
        fail("samp_tready high in the cycle after an accepted beat");
      end
      if (samp_tready && (!running || !model_active)) begin
        fail("samp_tready high without a running model");
      end
      if (wait_model != (running && !model_active)) begin
        fail("wait_model does not follow the state");
      end
      accepted_last <= samp_tvalid && samp_tready;
      if (samp_tvalid && samp_tready) begin
        reference_beat(samp_tdata);
      end
      if (beat_valid && !beat_flush) begin
        reference_step(beat_switch);
      end

      // delay buffer ports never meet on one word
      for (int station = 0; station < 2; station++) begin
        if (ram_p0_en[station] && ram_p1_en[station] && (ram_p0_addr[station] == ram_p1_addr[station])) begin
          fail($sformatf("station %0d reads the word being written", station));
        end
      end

      // rotated stream against the reference
      if (rot_valid[0] != rot_valid[1] || rot_flush[0] != rot_flush[1]) begin
        fail("stations out of step");
      end
      if (rot_valid[0]) begin
        if (cycle - last_rot_cycle < 2) begin
          fail("rotated pairs closer than two cycles");
        end
        last_rot_cycle = cycle;
        if (rot_flush[0]) begin
          flush_pairs++;
          last_flush_cycle = cycle;
          if (rot_i[0] != 0 || rot_q[0] != 0 || rot_i[1] != 0 || rot_q[1] != 0) begin
            fail("flush pair not zero");
          end
          if (expected_queue.size() != 0) begin
            fail("flush pair ahead of a sample");
          end
        end else if (expected_queue.size() == 0) begin
          fail("rotated sample without a beat");
        end else begin
          rotated_t entry;
          entry = expected_queue.pop_front();
          if (cycle - entry.accept_cycle != LATENCY) begin
            fail($sformatf("latency %0d", cycle - entry.accept_cycle));
          end
          for (int station = 0; station < 2; station++) begin
            if (rot_zero[station] != entry.zero[station] || int'(rot_i[station]) != entry.out_i[station] || int'(rot_q[station]) != entry.out_q[station]) begin
              fail($sformatf("sample %0d station %0d: got %0d %0d zero %0d, expected %0d %0d zero %0d", samples_checked, station, rot_i[station], rot_q[station], rot_zero[station], entry.out_i[station], entry.out_q[station], entry.zero[station]));
            end
            reference_tone(station, entry.zero[station], entry.out_i[station], entry.out_q[station]);
          end
          samples_checked++;
        end
      end

      // tone results against the reference
      seq_changed = 1'b0;
      for (int station = 0; station < 2; station++) begin
        if (int'(res_seq[station * TONE_TRACKERS]) != seq_seen[station]) begin
          int seq;
          seq = int'(res_seq[station * TONE_TRACKERS]);
          if (seq != 0) begin
            seq_changed = 1'b1;
          end
          if (seq != 0 && seq != seq_seen[station] + 1) begin
            fail($sformatf("station %0d seq %0d after %0d", station, seq, seq_seen[station]));
          end
          seq_seen[station] = seq;
          for (int tracker = 0; tracker < TONE_TRACKERS; tracker++) begin
            if (res_seq[station * TONE_TRACKERS + tracker] != res_seq[station * TONE_TRACKERS]) begin
              fail("trackers of one station disagree on seq");
            end
            if (seq != 0) begin
              if (res_i[station * TONE_TRACKERS + tracker] != tone_result_i[station][seq][tracker] || res_q[station * TONE_TRACKERS + tracker] != tone_result_q[station][seq][tracker]) begin
                fail($sformatf("tone station %0d tracker %0d interval %0d: got %0d %0d, expected %0d %0d", station, tracker, seq, $signed(res_i[station * TONE_TRACKERS + tracker]), $signed(res_q[station * TONE_TRACKERS + tracker]), $signed(tone_result_i[station][seq][tracker]), $signed(tone_result_q[station][seq][tracker])));
              end
            end
          end
          if (seq != 0) begin
            intervals_checked++;
          end
          if (case_mode && seq != 0) begin
            compare_tone_file(station, seq);
          end
        end
      end
      // the new results are visible in the cycle of the pulse
      if (tone_ready != seq_changed) begin
        fail("tone_ready does not mark the result swap");
      end

      // status events
      if (model_empty) begin
        model_empty_seen++;
      end
      if (delay_clamp) begin
        delay_clamp_seen++;
      end
      if (push_full) begin
        push_full_seen++;
      end
      if (flush_end) begin
        flush_end_cycle = cycle;
      end
    end else begin
      seq_seen[0] = 0;
      seq_seen[1] = 0;
      accepted_last <= 1'b0;
    end
  end

  // sample source: holds a beat until it is accepted, random data or a case file
  real        offer_rate = 0.6;
  logic       source_enabled = 1'b0;
  int         beat_limit = 0;
  logic       case_mode = 1'b0;
  logic [7:0] case_samples [MAX_BEATS];

  always @(negedge clk) begin
    if (!rst_n) begin
      samp_tvalid <= 1'b0;
    end else if (!samp_tvalid || accepted_last) begin
      if (source_enabled && (beat_count < beat_limit) && $urandom_range(999) < int'(offer_rate * 1000.0)) begin
        samp_tvalid <= 1'b1;
        samp_tdata <= case_mode ? case_samples[beat_count] : 8'($urandom);
      end else begin
        samp_tvalid <= 1'b0;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_word(input int address, input logic [31:0] data);
    @(negedge clk);
    model_p0_en = 1'b1;
    model_p0_addr = 8'(address);
    model_p0_wdata = data;
    @(negedge clk);
    model_p0_en = 1'b0;
  endtask

  task automatic write_record(input int record);
    int base;
    base = 16 * record_slot[record];
    write_word(base, record_length[record]);
    for (int station = 0; station < 2; station++) begin
      write_word(base + 1 + 5 * station, 32'(record_delay[record][station]));
      write_word(base + 2 + 5 * station, record_phase[record][station]);
      write_word(base + 3 + 5 * station, record_rate[record][station][31:0]);
      write_word(base + 4 + 5 * station, {4'($urandom), record_rate[record][station][59:32]});
      write_word(base + 5 + 5 * station, {16'($urandom), record_accel[record][station]});
    end
  endtask

  // a control-domain pulse spans two core cycles
  task automatic push();
    @(negedge clk);
    cfg_push = 1'b1;
    wait_cycles(2);
    @(negedge clk);
    cfg_push = 1'b0;
    wait_cycles(2);
  endtask

  task automatic define_record(input int record, input int slot, input int length, input int delay_a_value, input int delay_b_value);
    record_slot[record] = slot;
    record_length[record] = length;
    record_delay[record][0] = delay_a_value;
    record_delay[record][1] = delay_b_value;
    for (int station = 0; station < 2; station++) begin
      record_phase[record][station] = $urandom;
      record_rate[record][station] = {28'($urandom), 32'($urandom)};
      record_accel[record][station] = 16'($urandom);
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic stop_and_flush();
    int pairs_before;
    source_enabled = 1'b0;
    wait (!samp_tvalid);
    wait_cycles(20);
    check(expected_queue.size() == 0, "samples left in the pipeline");

    // the acceleration is too small to move the table index within a test, so the accumulators are compared directly
    check(g_station[0].u_rotator.phase_q == phase_ref[0] && g_station[0].u_rotator.rate_q == rate_ref[0], "station A phase or rate accumulator");
    check(g_station[1].u_rotator.phase_q == phase_ref[1] && g_station[1].u_rotator.rate_q == rate_ref[1], "station B phase or rate accumulator");
    pairs_before = flush_pairs;
    @(negedge clk);
    cfg_run = 1'b0;
    wait (flush_end);
    @(posedge clk);
    #1;
    check(flush_pairs - pairs_before == 256, $sformatf("%0d flush pairs", flush_pairs - pairs_before));
    check(flush_end_cycle - last_flush_cycle == FLUSH_DRAIN, $sformatf("flush_end %0d cycles after the last flush pair", flush_end_cycle - last_flush_cycle));
    check(!running && !flushing, "not idle after the flush");
  endtask

  task automatic run_beats(input int count);
    beat_limit = count;
    source_enabled = 1'b1;
    wait (beat_count >= count);
    source_enabled = 1'b0;
  endtask

  // case files of the reference model: one phase, tone rows of four trackers per station
  string       case_dir;
  logic [31:0] case_meta [16];
  logic [31:0] case_config [8192];
  logic [31:0] case_records [4096];
  logic [31:0] case_tones [65536];
  int          case_rows;
  int          file_results_checked = 0;

  task automatic compare_tone_file(input int station, input int seq);
    int line;
    for (int tracker = 0; tracker < TONE_TRACKERS; tracker++) begin
      line = 24 * (seq - 1) + 3 * (4 * station + tracker);
      if (seq > case_rows) begin
        fail($sformatf("station %0d interval %0d is not in the case", station, seq));
      end else if (res_i[station * TONE_TRACKERS + tracker] != case_tones[line] || res_q[station * TONE_TRACKERS + tracker] != case_tones[line + 1] || res_seq[station * TONE_TRACKERS + tracker] != case_tones[line + 2]) begin
        fail($sformatf("station %0d tracker %0d interval %0d differs from the case file", station, tracker, seq));
      end else begin
        file_results_checked++;
      end
    end
  endtask

  task automatic run_case();
    int pairs;
    int records;
    int beats;
    int address;
    int slot;
    $readmemh({case_dir, "/meta.hex"}, case_meta);
    $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/records.hex"}, case_records);
    $readmemh({case_dir, "/samples.hex"}, case_samples);
    $readmemh({case_dir, "/tones.hex"}, case_tones);
    check(case_meta[0] == 32'd1, "only cases of one phase are run here");
    pairs = int'(case_meta[1]);
    records = int'(case_meta[2]);
    beats = int'(case_meta[3]);
    case_rows = int'(case_meta[5]);

    // settings of the front end from the register writes
    @(negedge clk);
    for (int pair = 0; pair < pairs; pair++) begin
      address = int'(case_config[2 * pair]);
      if (address == 'h010) begin
        cfg_tone_interval = case_config[2 * pair + 1][23:0];
      end
      if (address >= 'h100 && address < 'h180 && (address % 16) == 0 && ((address - 'h100) / 16) % 4 < TONE_TRACKERS) begin
        cfg_freq[((address - 'h100) / 64) * TONE_TRACKERS + ((address - 'h100) / 16) % 4] = case_config[2 * pair + 1];
      end
    end

    for (int record = 0; record < records; record++) begin
      slot = record % 16;
      record_slot[record] = slot;
      record_length[record] = int'(case_records[16 * record]);
      for (int station = 0; station < 2; station++) begin
        record_delay[record][station] = int'(case_records[16 * record + 1 + 5 * station][15:0]);
        record_phase[record][station] = case_records[16 * record + 2 + 5 * station];
        record_rate[record][station] = {case_records[16 * record + 4 + 5 * station][27:0], case_records[16 * record + 3 + 5 * station]};
        record_accel[record][station] = case_records[16 * record + 5 + 5 * station][15:0];
      end
      for (int word = 0; word < 16; word++) begin
        write_word(16 * slot + word, case_records[16 * record + word]);
      end
    end

    case_mode = 1'b1;
    first_record = 0;
    records_queued = records;
    reset_reference();
    load_record(0);
    @(negedge clk);
    cfg_run = 1'b1;
    wait (dp_start);
    for (int record = 0; record < records; record++) begin
      push();
    end
    wait_cycles(70);
    offer_rate = 0.7;
    run_beats(beats);
    stop_and_flush();
    check(seq_seen[0] == case_rows && seq_seen[1] == case_rows, $sformatf("%0d and %0d intervals, the case has %0d", seq_seen[0], seq_seen[1], case_rows));
    $display("case %s: %0d samples, %0d tone results compared with the case file", case_dir, samples_checked, file_results_checked);
  endtask

  task automatic run_directed();
    int length_sum;

    @(negedge clk);
    for (int index = 0; index < 2 * TONE_TRACKERS; index++) begin
      cfg_freq[index] = $urandom;
    end

    // first run: seven segments, clamped delays, switch with gaps, then the queue runs dry
    define_record(0, 0, 600, 37, 5);
    define_record(1, 1, 16, 0, 2);
    define_record(2, 2, 5, 1, 3);
    define_record(3, 3, 17, 2048, 2047);
    define_record(4, 4, 1500, 500, 3000);
    define_record(5, 5, 1000, 2047, 2046);
    define_record(6, 6, 300, 65535, 10);
    length_sum = 600 + 16 + 16 + 17 + 1500 + 1000 + 300;
    for (int record = 0; record < 7; record++) begin
      write_record(record);
    end

    first_record = 0;
    records_queued = 7;
    expect_model_empty = 0;
    expect_delay_clamp = 0;
    reset_reference();
    load_record(0);
    @(negedge clk);
    cfg_run = 1'b1;
    wait (dp_start);
    wait_cycles(1);
    check(wait_model && !samp_tready, "no wait for the first record");
    for (int record = 0; record < 7; record++) begin
      push();
    end
    check(queue_tail == 4'd7, "tail after seven pushes");
    check(queued_mask == 16'h007f, $sformatf("queued mask %h", queued_mask));

    offer_rate = 0.6;
    run_beats(1200);
    offer_rate = 1.0;
    run_beats(1700);
    offer_rate = 0.45;
    run_beats(length_sum + 250);
    wait_cycles(30);
    check(queued_mask == 16'h0040, $sformatf("queued mask %h with the last record active", queued_mask));
    check(queue_head == 4'd7 && queue_count == 5'd0, "queue not drained");
    stop_and_flush();
    check(queued_mask == 16'h0000, "active record still queued after the stop");
    check(model_empty_seen == expect_model_empty && model_empty_seen == 1, $sformatf("model_empty %0d times", model_empty_seen));
    check(delay_clamp_seen == expect_delay_clamp && delay_clamp_seen == 5, $sformatf("delay_clamp %0d times", delay_clamp_seen));
    $display("run 1: %0d samples and %0d tone intervals checked", samples_checked, intervals_checked);

    // a full queue while idle
    for (int count = 0; count < 17; count++) begin
      push();
    end
    check(queue_count == 5'd16 && push_full_seen == 1, "push into a full queue");

    // second run: start and push in one cycle, interval 0 runs as 1, a source that offers every cycle
    define_record(7, 7, 100, 3, 2);
    define_record(8, 8, 16, 2047, 700);
    write_record(7);
    write_record(8);
    cfg_tone_interval = 24'd0;
    for (int index = 0; index < 2 * TONE_TRACKERS; index++) begin
      cfg_freq[index] = $urandom;
    end
    first_record = 7;
    records_queued = 2;
    expect_model_empty = 0;
    expect_delay_clamp = 0;
    model_empty_seen = 0;
    delay_clamp_seen = 0;
    reset_reference();
    load_record(7);
    @(negedge clk);
    cfg_run = 1'b1;
    cfg_push = 1'b1;
    wait (dp_start);
    @(posedge clk);
    #1;
    check(queue_head == 4'd7 && queue_tail == 4'd8 && queue_count == 5'd1, "queue after a start with a push");
    check(queued_mask == 16'h0080, $sformatf("queued mask %h after the start", queued_mask));
    @(negedge clk);
    cfg_push = 1'b0;
    wait_cycles(2);
    push();
    offer_rate = 1.0;
    run_beats(90);
    check(queued_mask == 16'h0180, $sformatf("queued mask %h in the first segment", queued_mask));
    run_beats(400);
    check(queued_mask == 16'h0100, $sformatf("queued mask %h in the second segment", queued_mask));
    check(model_empty_seen == 1, "queue not dry in the second segment");

    // a record pushed after the queue ran dry takes over at a later sample
    define_record(9, 9, 50, 1200, 4);
    write_record(9);
    records_queued = 3;
    push();
    run_beats(600);
    check(queued_mask == 16'h0200, $sformatf("queued mask %h after the late record", queued_mask));
    check(current_record == 9, "late record never switched in");
    stop_and_flush();
    check(model_empty_seen == 2 && delay_clamp_seen == 0, "events of the second run");

    // records pushed while idle are dropped by the next start
    for (int count = 0; count < 3; count++) begin
      push();
    end
    check(queue_count == 5'd3 && queue_tail == 4'd13, "pushes while idle");

    // core reset in mid-traffic, with RUN still set
    define_record(10, 13, 40, 20, 30);
    write_record(10);
    cfg_tone_interval = 24'd7;
    first_record = 10;
    records_queued = 1;
    reset_reference();
    load_record(10);
    @(negedge clk);
    cfg_run = 1'b1;
    wait (dp_start);
    @(posedge clk);
    #1;
    check(queue_head == 4'd13 && queue_count == 5'd0 && queued_mask == 16'h0000, "queue not emptied by the start");
    push();
    offer_rate = 0.8;
    run_beats(30);
    source_enabled = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    cfg_push = 1'b1;
    #1;
    check(!samp_tready && !beat_valid && queue_count == 5'd0 && queued_mask == 16'h0000, "core reset does not clear the front");
    wait_cycles(4);
    expected_queue.delete();

    // a push level held across the reset is no command
    @(negedge clk);
    rst_n = 1'b1;
    wait (dp_start);
    wait_cycles(3);
    check(queue_head == 4'd0 && queue_tail == 4'd0 && queue_count == 5'd0, "pointers after the core reset");
    @(negedge clk);
    cfg_push = 1'b0;
    source_enabled = 1'b0;
    wait_cycles(10);

    $display("%0d samples, %0d tone intervals checked", samples_checked, intervals_checked);
  endtask

  initial begin
    for (int k = 0; k < 256; k++) begin
      table_index = 8'(k);
      #1;
      if (int'(table_sine) != reference_sine(k) || int'(table_cosine) != reference_cosine(k)) begin
        fail($sformatf("table entry %0d", k));
      end
    end

    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);

    if ($value$plusargs("case=%s", case_dir)) begin
      run_case();
    end else begin
      run_directed();
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
