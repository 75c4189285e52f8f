`timescale 1ns/1ps

module xcheck_tb #(
  parameter int CORE_RESET_CYCLES = 4,
  parameter int CTL_RESET_CYCLES = 4,
  parameter int TRAFFIC_CYCLES = 4000,
  parameter int FLUSH_CYCLES = 1500
);

  localparam real PERIOD = 11.111;
  localparam int PATIENCE = 200;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FFT_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_XSHIFT = 12'h008;
  localparam logic [11:0] ADDR_INTEG_FRAMES = 12'h00C;
  localparam logic [11:0] ADDR_TONE_INTERVAL = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_CONFIG = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h080;
  localparam logic [11:0] ADDR_QUEUE = 12'h084;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h090;
  localparam logic [11:0] ADDR_TRACKERS = 12'h100;
  localparam logic [11:0] ADDR_MODEL = 12'h400;
  localparam logic [11:0] ADDR_COEFF = 12'h800;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [7:0]  samp_tdata = '0;
  logic        samp_tvalid = 1'b0;
  logic        samp_tready;
  logic [63:0] spec_tdata;
  logic        spec_tvalid;
  logic        spec_tlast;
  logic        spec_tready = 1'b0;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic        cfg_irq;
  logic [7:0]  scan_out;

  corr_slice dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .samp_tdata(samp_tdata),
    .samp_tvalid(samp_tvalid),
    .samp_tready(samp_tready),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tready(spec_tready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_irq(cfg_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks from one time base, every ctl_clk rising edge on a core_clk rising edge
  int cycle = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      cycle = cycle + 1;
      ctl_clk = !ctl_clk;
      core_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // unknown control outputs, sampled in the middle of every core cycle
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{"samp_tready", "spec_tvalid", "spec_tlast", "cfg_awready", "cfg_wready",
                                        "cfg_arready", "cfg_bvalid", "cfg_rvalid", "cfg_irq", "cfg_bresp", "cfg_rresp"};

  int check_from = -1;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int failures = 0;

  task automatic observe(input int index, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = cycle;
      unknown[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (check_from >= 0 && cycle >= check_from) begin
      observe(0, {1'b0, samp_tready});
      observe(1, {1'b0, spec_tvalid});
      observe(2, {1'b0, spec_tlast});
      observe(3, {1'b0, cfg_awready});
      observe(4, {1'b0, cfg_wready});
      observe(5, {1'b0, cfg_arready});
      observe(6, {1'b0, cfg_bvalid});
      observe(7, {1'b0, cfg_rvalid});
      observe(8, {1'b0, cfg_irq});
      observe(9, cfg_bresp);
      observe(10, cfg_rresp);
    end
  end

  // traffic counts
  int beats_in = 0;
  int beats_out = 0;
  int packets = 0;
  bit sample_taken = 1'b0;

  always @(posedge core_clk) begin
    sample_taken <= samp_tvalid === 1'b1 && samp_tready === 1'b1;
    if (samp_tvalid === 1'b1 && samp_tready === 1'b1) beats_in++;
    if (spec_tvalid === 1'b1 && spec_tready === 1'b1) begin
      beats_out++;
      if (spec_tlast === 1'b1) packets++;
    end
  end

  // sample source and spectrum sink, both changing between edges
  bit streaming = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(negedge core_clk) begin
    if (streaming) begin
      samp_tvalid <= 1'b1;
      if (sample_taken || samp_tvalid !== 1'b1) samp_tdata <= 8'(next_random());
      spec_tready <= (next_random() % 4) != 0;
    end else begin
      samp_tvalid <= 1'b0;
      spec_tready <= 1'b1;
    end
  end

  task automatic fail(input string text);
    failures++;
    $error("xcheck: %s", text);
  endtask

  // returns in the last half cycle before a ctl_clk rising edge
  task automatic ctl_wait();
    @(negedge core_clk);
    while (ctl_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    ctl_wait();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    #1;
    while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1)) begin
      if (++waited > PATIENCE) begin
        fail($sformatf("write to %03x not accepted", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
      ctl_wait();
    end
    ctl_wait();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    waited = 0;
    #1;
    while (cfg_bvalid !== 1'b1) begin
      if (++waited > PATIENCE) begin
        fail($sformatf("write to %03x not answered", address));
        return;
      end
      ctl_wait();
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    ctl_wait();
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    #1;
    while (cfg_arready !== 1'b1) begin
      if (++waited > PATIENCE) begin
        fail($sformatf("read of %03x not accepted", address));
        cfg_arvalid = 1'b0;
        return;
      end
      ctl_wait();
    end
    ctl_wait();
    cfg_arvalid = 1'b0;
    waited = 0;
    #1;
    while (cfg_rvalid !== 1'b1) begin
      if (++waited > PATIENCE) begin
        fail($sformatf("read of %03x not answered", address));
        return;
      end
      ctl_wait();
    end
    data = cfg_rdata;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  logic [31:0] value;
  int trackers;
  int core_release;
  int ctl_release;

  initial begin
    // both resets from power-up, each released after its minimum length
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
    core_release = CORE_RESET_CYCLES;
    ctl_release = 2 * CTL_RESET_CYCLES;
    if (CTL_RESET_CYCLES == 0) ctl_rst_n = 1'b1;
    if (CORE_RESET_CYCLES == 0) core_rst_n = 1'b1;
    fork
      begin
        core_cycles(core_release);
        core_rst_n = 1'b1;
      end
      begin
        core_cycles(ctl_release);
        ctl_rst_n = 1'b1;
      end
    join

    // the synchronizers release 4 core and 3 control cycles after their ports, and the check starts a cycle later
    check_from = ((core_release + 4 > ctl_release + 6) ? core_release + 4 : ctl_release + 6) + 1;
    while (cycle < check_from) @(negedge core_clk);

    // settings, coefficients and one model record
    axi_read(ADDR_CONFIG, value);
    trackers = (value[3:0] >= 1 && value[3:0] <= 4) ? int'(value[3:0]) : 1;
    axi_write(ADDR_FFT_SHIFT, 32'hFF);
    axi_write(ADDR_XSHIFT, 32'd4);
    axi_write(ADDR_INTEG_FRAMES, 32'd1);
    axi_write(ADDR_TONE_INTERVAL, 32'd200);
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0FFC);
    for (int station = 0; station < 2; station++) begin
      for (int tracker = 0; tracker < trackers; tracker++) begin
        axi_write(ADDR_TRACKERS + 12'(16 * (4 * station + tracker)), 32'h0100_0000 * (tracker + 1));
      end
    end
    for (int branch = 0; branch < 256; branch++) begin
      axi_write(ADDR_COEFF + 12'(4 * branch), {8'sd3, -8'sd9, 8'sd40, 8'(branch % 32)});
    end
    axi_write(ADDR_MODEL + 12'd0, 32'd100000);
    axi_write(ADDR_MODEL + 12'd4, 32'd20);
    axi_write(ADDR_MODEL + 12'd8, 32'h1234_5678);
    axi_write(ADDR_MODEL + 12'd12, 32'h0100_0000);
    axi_write(ADDR_MODEL + 12'd16, 32'h0000_0000);
    axi_write(ADDR_MODEL + 12'd20, 32'h0000_0003);
    axi_write(ADDR_MODEL + 12'd24, 32'd35);
    axi_write(ADDR_MODEL + 12'd28, 32'h8000_0000);
    axi_write(ADDR_MODEL + 12'd32, 32'hFF00_0000);
    axi_write(ADDR_MODEL + 12'd36, 32'h0FFF_FFFF);
    axi_write(ADDR_MODEL + 12'd40, 32'h0000_FFFE);
    for (int word = 11; word < 16; word++) begin
      axi_write(ADDR_MODEL + 12'(4 * word), 32'd0);
    end

    // start, then push the record, since a start empties the queue
    axi_write(ADDR_CTRL, 32'h1);
    axi_write(ADDR_CTRL, 32'h3);

    // stream, and read or clear the status now and then
    streaming = 1'b1;
    for (int round = 0; round < TRAFFIC_CYCLES / 100; round++) begin
      core_cycles(100);
      case (round % 4)
        0: axi_read(ADDR_STATUS, value);
        1: axi_read(ADDR_QUEUE, value);
        2: axi_read(ADDR_TRACKERS + 12'h4, value);
        default: axi_write(ADDR_STATUS, 32'h0000_0FFC);
      endcase
    end

    // clear RUN, which flushes, and let the last packet out
    axi_write(ADDR_CTRL, 32'h0);
    streaming = 1'b0;
    core_cycles(FLUSH_CYCLES);
    axi_read(ADDR_STATUS, value);
    axi_read(ADDR_FRAME_COUNT, value);

    $display("xcheck: checked from cycle %0d to %0d, %0d sample beats in, %0d spectrum beats and %0d packets out",
             check_from, cycle, beats_in, beats_out, packets);
    if (beats_in == 0) fail("no sample beat was taken, so the run had no traffic");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        fail($sformatf("%s unknown in %0d cycles, the first at cycle %0d", NAMES[index], unknown[index],
                       first_unknown[index]));
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
