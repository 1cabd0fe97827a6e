// Rotates one lane's X and Y bins by the phase's cos and sin.
module feq_rotator (
  input  logic clk, rst, scan_en,
  input  logic [2:0] enable,
  input  logic signed [9:0] x_i, x_q, y_i, y_q,
  input  logic signed [11:0] cos_value, sin_value,
  output logic signed [9:0] xr_i, xr_q, yr_i, yr_q
);

  localparam int WIDTH = 23;
  localparam int ROWS = 13;

  // Each booth row keeps its sign bit inverted, so every product owes -2^12 (1 + 4 + 16 + 64 + 256).
  // The rounding offset is 2^10 - 1 instead of 2^10, and the final stage lifts non-negative ties by one.
  localparam int SIGN_OFFSET = -2 * 4096 * 341;
  localparam int ROUND_OFFSET = 1023;
  localparam logic [WIDTH-1:0] OFFSET_ROW = WIDTH'(SIGN_OFFSET + ROUND_OFFSET);

  // radix-4 booth digits of a bin, {negative, two, one} each
  function automatic logic [4:0][2:0] booth_encode(input logic signed [9:0] multiplier);
    logic [10:0] bits;
    bits = {multiplier, 1'b0};
    for (int j = 0; j < 5; j++) begin
      booth_encode[j][2] = bits[2*j+2];
      booth_encode[j][1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      booth_encode[j][0] = bits[2*j+1] ^ bits[2*j];
    end
  endfunction

  function automatic logic [12:0] booth_row(input logic signed [11:0] multiplicand, input logic [2:0] digit, input logic negate);
    logic [12:0] magnitude;
    if (digit[0])
      magnitude = {multiplicand[11], multiplicand};
    else if (digit[1])
      magnitude = {multiplicand, 1'b0};
    else
      magnitude = '0;
    return magnitude ^ {13{digit[2] ^ negate}};
  endfunction

  // five booth rows, then the row of negation bits
  function automatic logic [5:0][WIDTH-1:0] product_rows(input logic [4:0][2:0] digits, input logic signed [11:0] multiplicand, input logic negate);
    logic [12:0] field;
    product_rows = '0;
    for (int j = 0; j < 5; j++) begin
      field = booth_row(multiplicand, digits[j], negate);
      product_rows[j] = WIDTH'({~field[12], field[11:0]}) << (2 * j);
      product_rows[5][2*j] = digits[j][2] ^ negate;
    end
  endfunction

  function automatic logic [1:0][WIDTH-1:0] full_add(input logic [2:0][WIDTH-1:0] rows);
    logic [WIDTH-1:0] sum, carry;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = (rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2]);
    return {carry << 1, sum};
  endfunction

  // The low bits carry out, or lift a tie of a non-negative total, and that one bit picks between
  // two upper sums formed side by side. The plus-one sum cannot wrap,
  // because the total stays within 2^21 + 2^10 for any 10-bit bin and 12-bit cos or sin.
  function automatic logic signed [9:0] round_saturate(input logic [WIDTH-1:0] sum, input logic [WIDTH-1:1] carry);
    logic [11:0] low;
    logic [11:0] upper, upper_next;
    logic lift;
    logic signed [11:0] rounded;
    low = 12'(sum[10:0]) + 12'({carry[10:1], 1'b0});
    upper = sum[22:11] + carry[22:11];
    upper_next = sum[22:11] + carry[22:11] + 12'd1;
    lift = low[11] | ((&low[10:0]) & ~upper[11]);
    rounded = lift ? upper_next : upper;
    if (rounded > 12'sd511)
      return 10'sd511;
    else if (rounded < -12'sd512)
      return -10'sd512;
    else
      return rounded[9:0];
  endfunction

  // F1 BIN DELAY
  // The bins are held booth-encoded, which takes the encoders out of the F2 trees.
  logic clk_f1;
  logic [4:0][2:0] digits_i [2];   // X, Y
  logic [4:0][2:0] digits_q [2];

  feq_clock_gate u_gate_f1 (
    .clk(clk),
    .enable(enable[0] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f1)
  );

  always_ff @(posedge clk_f1) begin
    digits_i[0] <= booth_encode(x_i);
    digits_q[0] <= booth_encode(x_q);
    digits_i[1] <= booth_encode(y_i);
    digits_q[1] <= booth_encode(y_q);
  end

  // F2 PARTIAL PRODUCTS
  logic clk_f2;
  logic [ROWS-1:0][WIDTH-1:0] rows [4];   // X real, X imaginary, Y real, Y imaginary
  logic [WIDTH-1:0] partial_sum [4];
  logic [WIDTH-1:1] partial_carry [4];

  feq_clock_gate u_gate_f2 (
    .clk(clk),
    .enable(enable[1] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f2)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bin
    assign rows[2*b] = {product_rows(digits_q[b], sin_value, 1'b1), product_rows(digits_i[b], cos_value, 1'b0), OFFSET_ROW};
    assign rows[2*b+1] = {product_rows(digits_q[b], cos_value, 1'b0), product_rows(digits_i[b], sin_value, 1'b0), OFFSET_ROW};
  end

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [8:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;
    logic [1:0][WIDTH-1:0] level5;

    // 13 rows to 2
    assign level1 = {rows[p][12], full_add(rows[p][11:9]), full_add(rows[p][8:6]), full_add(rows[p][5:3]), full_add(rows[p][2:0])};
    assign level2 = {full_add(level1[8:6]), full_add(level1[5:3]), full_add(level1[2:0])};
    assign level3 = {full_add(level2[5:3]), full_add(level2[2:0])};
    assign level4 = {level3[3], full_add(level3[2:0])};
    assign level5 = full_add(level4);

    always_ff @(posedge clk_f2) begin
      partial_sum[p] <= level5[0];
      partial_carry[p] <= level5[1][WIDTH-1:1];
    end
  end

  // F3 ADD ROUND SATURATE
  logic clk_f3;

  feq_clock_gate u_gate_f3 (
    .clk(clk),
    .enable(enable[2] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f3)
  );

  always_ff @(posedge clk_f3) begin
    xr_i <= round_saturate(partial_sum[0], partial_carry[0]);
    xr_q <= round_saturate(partial_sum[1], partial_carry[1]);
    yr_i <= round_saturate(partial_sum[2], partial_carry[2]);
    yr_q <= round_saturate(partial_sum[3], partial_carry[3]);
  end

endmodule
