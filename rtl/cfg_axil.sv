module cfg_axil #(
  parameter int TONE_TRACKERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  input  logic        core_rst_n_early,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        run,
  input  logic [15:0] model_queued,

  output logic        reg_write,
  output logic        reg_read,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata,

  output logic        mem_request,
  output logic        mem_write,
  output logic        mem_coeff,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  output logic [3:0]  mem_wstrb,
  input  logic [31:0] mem_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    MEMORY,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic [3:0] wstrb_q;
  logic write_q;
  logic memory_step;
  logic fault_q;
  logic [1:0] resp_q;
  logic [31:0] rdata_q;

  // address classes
  function automatic logic is_memory(input logic [11:10] window);
    return window[11] ^ window[10];
  endfunction

  function automatic logic is_core(input logic [11:2] addr);
    logic registers;
    logic result;
    registers = addr[11:8] == 4'h0 && addr[7];
    result = is_memory(addr[11:10]) || registers;
    if (addr[11:7] == 5'b00010 && addr[3:2] == 2'd1 && int'(addr[5:4]) < TONE_TRACKERS) begin
      result = 1'b1;
    end
    return result;
  endfunction

  logic core_closed;
  logic write_wait;
  logic write_go;
  logic read_go;
  logic free;

  // the early stage asserts one control edge before the final one, so no core-target request is taken into a reset
  assign core_closed = !core_rst_n_early || !core_rst_n;
  assign write_wait = awvalid && wvalid;
  assign write_go = write_wait && !(is_core(awaddr[11:2]) && core_closed);
  assign read_go = arvalid && !write_go && !(is_core(araddr[11:2]) && core_closed);
  assign free = state == IDLE || (state == WRITE_RESPONSE && bready) || (state == READ_RESPONSE && rready);

  // accepted transfer
  logic target_core;
  logic target_memory;
  logic refused;
  logic queued;

  assign target_core = is_core(addr_q);
  assign target_memory = is_memory(addr_q[11:10]);
  assign queued = model_queued[addr_q[9:6]];

  // refused at once with SLVERR
  // a coefficient write is refused as soon as RUN is set, because the core can start before it shows RUNNING
  always_comb begin
    refused = target_core && core_closed;
    if (write_q && addr_q[11:10] == 2'b01 && queued) begin
      refused = 1'b1;
    end
    if (write_q && addr_q[11:10] == 2'b10 && (core_busy || run)) begin
      refused = 1'b1;
    end
  end

  assign reg_write = state == WRITE_ACCEPT && !target_memory && !refused;
  assign reg_read = state == READ_ACCEPT && !target_memory && !refused;

  // requests latched when chosen, stable until the next one
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .en(free && (write_go || read_go)),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr_q <= write_go ? awaddr[11:2] : araddr[11:2];
    wdata_q <= wdata;
    wstrb_q <= wstrb;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_q <= 1'b0;
      memory_step <= 1'b0;
      fault_q <= 1'b0;
      resp_q <= OKAY;
      mem_request <= 1'b0;
    end else begin
      case (state)
        IDLE, WRITE_RESPONSE, READ_RESPONSE: begin
          if (free && write_go) begin
            state <= WRITE_ACCEPT;
            write_q <= 1'b1;
          end else if (free && read_go) begin
            state <= READ_ACCEPT;
            write_q <= 1'b0;
          end else if (free) begin
            state <= IDLE;
          end
        end

        WRITE_ACCEPT, READ_ACCEPT: begin
          resp_q <= refused ? SLVERR : OKAY;
          if (target_memory && !refused) begin
            state <= MEMORY;
            mem_request <= 1'b1;
            memory_step <= 1'b0;
            fault_q <= 1'b0;
          end else if (write_q) begin
            state <= WRITE_RESPONSE;
          end else begin
            state <= READ_RESPONSE;
          end
        end

        // write done after one control cycle, read data back after two; a core reset seen meanwhile gives SLVERR
        MEMORY: begin
          mem_request <= 1'b0;
          memory_step <= 1'b1;
          if (write_q) begin
            state <= WRITE_RESPONSE;
            resp_q <= (fault_q || core_closed) ? SLVERR : OKAY;
          end else if (memory_step) begin
            state <= READ_RESPONSE;
            resp_q <= (fault_q || core_closed) ? SLVERR : OKAY;
          end else begin
            fault_q <= core_closed;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data
  logic accept_read;
  logic memory_read;
  logic read_clk;

  assign accept_read = (state == WRITE_ACCEPT || state == READ_ACCEPT) && !write_q;
  assign memory_read = state == MEMORY && !write_q && memory_step;

  // the gates also open in reset, because a simulation that starts in reset has no falling edge of rst_n
  // and a register behind a closed gate would keep its start value
  clock_gate u_read_gate (
    .clk(clk),
    .en(accept_read || memory_read || !rst_n),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (memory_read) begin
      rdata_q <= (fault_q || core_closed) ? '0 : mem_rdata;
    end else begin
      rdata_q <= refused ? '0 : reg_rdata;
    end
  end

  assign awready = state == WRITE_ACCEPT;
  assign wready = state == WRITE_ACCEPT;
  assign arready = state == READ_ACCEPT;
  assign bvalid = state == WRITE_RESPONSE;
  assign rvalid = state == READ_RESPONSE;
  assign bresp = resp_q;
  assign rresp = resp_q;
  assign rdata = rdata_q;

  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;
  assign reg_wstrb = wstrb_q;

  assign mem_write = write_q;
  assign mem_coeff = addr_q[11];
  assign mem_addr = addr_q[9:2];
  assign mem_wdata = wdata_q;
  assign mem_wstrb = wstrb_q;

endmodule
