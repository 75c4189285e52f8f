module sincos_table (
  input  logic [7:0]        index,
  output logic signed [5:0] cosine,
  output logic signed [5:0] sine
);

  // round(31 * sin(2 pi k / 256)) for k = 0 .. 255, halves rounded away from zero
  localparam logic signed [5:0] SINE_TABLE [256] = '{
    6'sd0, 6'sd1, 6'sd2, 6'sd2, 6'sd3, 6'sd4, 6'sd5, 6'sd5,
    6'sd6, 6'sd7, 6'sd8, 6'sd8, 6'sd9, 6'sd10, 6'sd10, 6'sd11,
    6'sd12, 6'sd13, 6'sd13, 6'sd14, 6'sd15, 6'sd15, 6'sd16, 6'sd17,
    6'sd17, 6'sd18, 6'sd18, 6'sd19, 6'sd20, 6'sd20, 6'sd21, 6'sd21,
    6'sd22, 6'sd22, 6'sd23, 6'sd23, 6'sd24, 6'sd24, 6'sd25, 6'sd25,
    6'sd26, 6'sd26, 6'sd27, 6'sd27, 6'sd27, 6'sd28, 6'sd28, 6'sd28,
    6'sd29, 6'sd29, 6'sd29, 6'sd29, 6'sd30, 6'sd30, 6'sd30, 6'sd30,
    6'sd30, 6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31,
    6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31, 6'sd31,
    6'sd30, 6'sd30, 6'sd30, 6'sd30, 6'sd30, 6'sd29, 6'sd29, 6'sd29,
    6'sd29, 6'sd28, 6'sd28, 6'sd28, 6'sd27, 6'sd27, 6'sd27, 6'sd26,
    6'sd26, 6'sd25, 6'sd25, 6'sd24, 6'sd24, 6'sd23, 6'sd23, 6'sd22,
    6'sd22, 6'sd21, 6'sd21, 6'sd20, 6'sd20, 6'sd19, 6'sd18, 6'sd18,
    6'sd17, 6'sd17, 6'sd16, 6'sd15, 6'sd15, 6'sd14, 6'sd13, 6'sd13,
    6'sd12, 6'sd11, 6'sd10, 6'sd10, 6'sd9, 6'sd8, 6'sd8, 6'sd7,
    6'sd6, 6'sd5, 6'sd5, 6'sd4, 6'sd3, 6'sd2, 6'sd2, 6'sd1,
    6'sd0, -6'sd1, -6'sd2, -6'sd2, -6'sd3, -6'sd4, -6'sd5, -6'sd5,
    -6'sd6, -6'sd7, -6'sd8, -6'sd8, -6'sd9, -6'sd10, -6'sd10, -6'sd11,
    -6'sd12, -6'sd13, -6'sd13, -6'sd14, -6'sd15, -6'sd15, -6'sd16, -6'sd17,
    -6'sd17, -6'sd18, -6'sd18, -6'sd19, -6'sd20, -6'sd20, -6'sd21, -6'sd21,
    -6'sd22, -6'sd22, -6'sd23, -6'sd23, -6'sd24, -6'sd24, -6'sd25, -6'sd25,
    -6'sd26, -6'sd26, -6'sd27, -6'sd27, -6'sd27, -6'sd28, -6'sd28, -6'sd28,
    -6'sd29, -6'sd29, -6'sd29, -6'sd29, -6'sd30, -6'sd30, -6'sd30, -6'sd30,
    -6'sd30, -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31,
    -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31, -6'sd31,
    -6'sd30, -6'sd30, -6'sd30, -6'sd30, -6'sd30, -6'sd29, -6'sd29, -6'sd29,
    -6'sd29, -6'sd28, -6'sd28, -6'sd28, -6'sd27, -6'sd27, -6'sd27, -6'sd26,
    -6'sd26, -6'sd25, -6'sd25, -6'sd24, -6'sd24, -6'sd23, -6'sd23, -6'sd22,
    -6'sd22, -6'sd21, -6'sd21, -6'sd20, -6'sd20, -6'sd19, -6'sd18, -6'sd18,
    -6'sd17, -6'sd17, -6'sd16, -6'sd15, -6'sd15, -6'sd14, -6'sd13, -6'sd13,
    -6'sd12, -6'sd11, -6'sd10, -6'sd10, -6'sd9, -6'sd8, -6'sd8, -6'sd7,
    -6'sd6, -6'sd5, -6'sd5, -6'sd4, -6'sd3, -6'sd2, -6'sd2, -6'sd1
  };

  logic [7:0] quarter_turn;

  assign sine = SINE_TABLE[index];

  // cos(x) = sin(x + pi/2)
  assign quarter_turn = index + 8'd64;
  assign cosine = SINE_TABLE[quarter_turn];

endmodule
