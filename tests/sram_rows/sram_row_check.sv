module sram_row_check #(
  parameter int ADDR_BITS = 8
) (
  input logic                 clk0,
  input logic                 csb0,
  input logic                 web0,
  input logic [ADDR_BITS-1:0] addr0,
  input logic                 clk1,
  input logic                 csb1,
  input logic [ADDR_BITS-1:0] addr1
);

  timeunit 1ns;
  timeprecision 1ps;

  // select and word latched at each rising edge
  logic                 open0 = 1'b0;
  logic                 write0 = 1'b0;
  logic [ADDR_BITS-1:0] word0;
  realtime              rise0 = 0;
  realtime              fall0 = 0;
  logic                 open1 = 1'b0;
  logic [ADDR_BITS-1:0] word1;
  realtime              rise1 = 0;
  realtime              fall1 = 0;

  int conflicts = 0;
  int held_rows = 0;
  int held_cycles = 0;
  int longest = 0;

  // The period is measured as twice the high phase of the last pulse, which the gates pass whole. The bench
  // rounds its half period to the picosecond, so its period plusarg drifts from the simulated clock.
  function automatic real periods_late(realtime rise, realtime fall, realtime now);
    realtime high = fall - rise;
    if (high <= 0) return 0;
    return (now - fall - high) / (2 * high);
  endfunction

  function automatic void count_held(int cycles);
    if (cycles > 0) begin
      held_rows++;
      held_cycles += cycles;
      if (cycles > longest) longest = cycles;
    end
  endfunction

  // port 0
  always @(posedge clk0) begin
    if (open0) count_held($rtoi(periods_late(rise0, fall0, $realtime) + 0.5));
    open0 = (csb0 === 1'b0);
    write0 = (web0 === 1'b0);
    word0 = addr0;
    rise0 = $realtime;
  end

  always @(negedge clk0) begin
    fall0 = $realtime;
    if (open0 && write0 && open1 && rise1 < rise0 && word0 === word1) begin
      conflicts++;
      if (conflicts <= 3)
        $error("sram rows: %m: port 0 writes word %0d at %0.3f ns, port 1 holds it open since %0.3f ns", word0,
               rise0, rise1);
    end
  end

  // port 1
  always @(posedge clk1) begin
    if (open1) count_held($rtoi(periods_late(rise1, fall1, $realtime) + 0.5));
    open1 = (csb1 === 1'b0);
    word1 = addr1;
    rise1 = $realtime;
  end

  always @(negedge clk1) begin
    fall1 = $realtime;
    if (open1 && open0 && write0 && rise0 < rise1 && word0 === word1) begin
      conflicts++;
      if (conflicts <= 3)
        $error("sram rows: %m: port 1 reads word %0d at %0.3f ns, port 0 holds its write open since %0.3f ns",
               word1, rise1, rise0);
    end
  end

  // rows still open at the end, counting the edges missed before it
  function automatic int edges_before(real late);
    return late > 0.001 ? $rtoi(late - 0.001) + 1 : 0;
  endfunction

  final begin
    if (open0 && !clk0) count_held(edges_before(periods_late(rise0, fall0, $realtime)));
    if (open1 && !clk1) count_held(edges_before(periods_late(rise1, fall1, $realtime)));
    $display("sram rows: %m conflicts %0d held %0d cycles %0d longest %0d", conflicts, held_rows, held_cycles,
             longest);
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_8x1024_8 sram_row_check #(.ADDR_BITS(10)) u_row_check (.*);
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_row_check #(.ADDR_BITS(8)) u_row_check (.*);
bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_row_check #(.ADDR_BITS(9)) u_row_check (.*);
