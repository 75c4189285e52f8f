module dp_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dp_start,
  input  logic        running,
  input  logic        flushing,
  input  logic        wait_model,
  input  logic        overrun,
  input  logic        discard,
  input  logic        model_empty,
  input  logic        delay_clamp,
  input  logic        push_full,
  input  logic        tone_ready,
  input  logic        spec_done,
  input  logic        frame_done,

  input  logic [11:2] status_clear,

  output logic [11:0] status,
  output logic [31:0] overrun_count,
  output logic [31:0] discard_count,
  output logic [31:0] frame_count,
  output logic [31:0] spec_count
);

  // clear commands are taken on their rising edge
  logic [11:9] clear_high_prev;
  logic [5:2] clear_low_prev;
  logic [11:9] clear_high;
  logic [5:2] clear_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_high_prev <= '1;
      clear_low_prev <= '1;
    end else begin
      clear_high_prev <= status_clear[11:9];
      clear_low_prev <= status_clear[5:2];
    end
  end

  assign clear_high = status_clear[11:9] & ~clear_high_prev;
  assign clear_low = status_clear[5:2] & ~clear_low_prev;

  // sticky bits, a set beats a clear in the same cycle
  logic [11:9] set_high;
  logic [5:2] set_low;
  logic [11:9] sticky_high;
  logic [5:2] sticky_low;

  assign set_high = {spec_done, tone_ready, push_full};
  assign set_low = {delay_clamp, model_empty, discard, overrun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_high <= '0;
      sticky_low <= '0;
    end else begin
      sticky_high <= sticky_high & ~clear_high | set_high;
      sticky_low <= sticky_low & ~clear_low | set_low;
    end
  end

  assign status = {sticky_high, wait_model, 2'b00, sticky_low, flushing, running};

  // counters
  logic overrun_clk;
  logic discard_clk;
  logic frame_clk;
  logic spec_clk;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  clock_gate u_overrun_gate (
    .clk(clk),
    .en(overrun || !rst_n),
    .test_en(scan_en),
    .gclk(overrun_clk)
  );

  clock_gate u_discard_gate (
    .clk(clk),
    .en(discard || !rst_n),
    .test_en(scan_en),
    .gclk(discard_clk)
  );

  clock_gate u_frame_gate (
    .clk(clk),
    .en(dp_start || frame_done || !rst_n),
    .test_en(scan_en),
    .gclk(frame_clk)
  );

  clock_gate u_spec_gate (
    .clk(clk),
    .en(spec_done || !rst_n),
    .test_en(scan_en),
    .gclk(spec_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 32'd1;
    end
  end

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else begin
      discard_count <= discard_count + 32'd1;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (dp_start) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  always_ff @(posedge spec_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_count <= '0;
    end else begin
      spec_count <= spec_count + 32'd1;
    end
  end

endmodule
