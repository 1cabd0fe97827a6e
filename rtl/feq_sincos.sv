// Cos and sin of a 9-bit phase from a quarter-wave table.
module feq_sincos (
  input  logic clk, rst, scan_en,
  input  logic enable,
  input  logic [8:0] phase,
  output logic signed [11:0] cos_value, sin_value
);

  // round(2047 sin(2 pi i / 512)), i = 0..127
  localparam logic [10:0] QUARTER [128] = '{
       0,   25,   50,   75,  100,  126,  151,  176,
     201,  226,  251,  275,  300,  325,  350,  375,
     399,  424,  449,  473,  497,  522,  546,  570,
     594,  618,  642,  666,  690,  713,  737,  760,
     783,  807,  830,  852,  875,  898,  920,  943,
     965,  987, 1009, 1031, 1052, 1074, 1095, 1116,
    1137, 1158, 1179, 1199, 1219, 1239, 1259, 1279,
    1299, 1318, 1337, 1356, 1375, 1393, 1411, 1430,
    1447, 1465, 1483, 1500, 1517, 1533, 1550, 1566,
    1582, 1598, 1614, 1629, 1644, 1659, 1674, 1688,
    1702, 1716, 1729, 1743, 1756, 1769, 1781, 1793,
    1805, 1817, 1828, 1840, 1850, 1861, 1871, 1881,
    1891, 1901, 1910, 1919, 1927, 1936, 1944, 1951,
    1959, 1966, 1973, 1979, 1986, 1992, 1997, 2003,
    2008, 2012, 2017, 2021, 2025, 2028, 2032, 2035,
    2037, 2039, 2041, 2043, 2045, 2046, 2046, 2047
  };

  logic [1:0] quadrant;
  logic [6:0] index;
  logic [10:0] quarter_sin;   // T[i]
  logic [10:0] quarter_cos;   // T[128 - i]
  logic [10:0] cos_magnitude, sin_magnitude;
  logic cos_negative, sin_negative;

  // QUADRANT FOLD
  assign quadrant = phase[8:7];
  assign index = phase[6:0];

  // the table stops at i = 127, so T[128] is the constant 2047
  assign quarter_sin = QUARTER[index];
  assign quarter_cos = (index == 7'd0) ? 11'd2047 : QUARTER[7'd0 - index];

  assign cos_magnitude = quadrant[0] ? quarter_sin : quarter_cos;
  assign sin_magnitude = quadrant[0] ? quarter_cos : quarter_sin;
  assign cos_negative = quadrant[1] ^ quadrant[0];
  assign sin_negative = quadrant[1];

  // F1 REGISTERS
  logic clk_f1;

  feq_clock_gate u_gate_f1 (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f1)
  );

  always_ff @(posedge clk_f1) begin
    cos_value <= cos_negative ? -signed'({1'b0, cos_magnitude}) : signed'({1'b0, cos_magnitude});
    sin_value <= sin_negative ? -signed'({1'b0, sin_magnitude}) : signed'({1'b0, sin_magnitude});
  end

endmodule
