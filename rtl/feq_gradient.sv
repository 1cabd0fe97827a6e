// Tap gradient E conj(Xr) and E conj(Yr), scaled down by mu.
module feq_gradient (
  input  logic clk, rst, scan_en,
  input  logic [2:0] enable,
  input  logic signed [7:0] e_i, e_q,
  input  logic signed [9:0] xr_i, xr_q, yr_i, yr_q,
  input  logic [3:0] mu,
  output logic signed [18:0] dx_i, dx_q, dy_i, dy_q
);

  localparam int WIDTH = 19;
  localparam int ROWS = 11;

  // Each booth row keeps its sign bit inverted, so every product owes -2^10 (1 + 4 + 16 + 64).
  localparam int SIGN_OFFSET = -2 * 1024 * 85;

  function automatic logic [10:0] booth_row(input logic signed [9:0] multiplicand, input logic [2:0] bits, input logic negate);
    logic [10:0] magnitude;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[9], multiplicand};
      3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
      default: magnitude = '0;
    endcase
    return magnitude ^ {11{bits[2] ^ negate}};
  endfunction

  // four booth rows, then the row of negation bits
  function automatic logic [4:0][WIDTH-1:0] product_rows(input logic signed [7:0] multiplier, input logic signed [9:0] multiplicand, input logic negate);
    logic [8:0] bits;
    logic [10:0] field;
    product_rows = '0;
    bits = {multiplier, 1'b0};
    for (int j = 0; j < 4; j++) begin
      field = booth_row(multiplicand, bits[2*j +: 3], negate);
      product_rows[j] = WIDTH'({~field[10], field[9:0]}) << (2 * j);
      product_rows[4][2*j] = bits[2*j+2] ^ negate;
    end
  endfunction

  function automatic logic [1:0][WIDTH-1:0] full_add(input logic [2:0][WIDTH-1:0] rows);
    logic [WIDTH-1:0] sum, carry;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = (rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2]);
    return {carry << 1, sum};
  endfunction

  // The offset row carries 2^(mu-1) - 1 rather than 2^(mu-1), so ties land just below the
  // rounding boundary and only a non-negative sum is lifted by one after the shift.
  function automatic logic [WIDTH-1:0] offset_row(input logic [3:0] shift);
    logic [WIDTH-1:0] half;
    half = (shift == 4'd0) ? '0 : (WIDTH'(1) << (shift - 4'd1)) - WIDTH'(1);
    return WIDTH'(SIGN_OFFSET) + half;
  endfunction

  function automatic logic signed [18:0] round_shift(input logic signed [18:0] total, input logic [3:0] shift);
    logic [18:0] low_mask;
    logic signed [18:0] shifted;
    logic lift;
    low_mask = ~(19'h7ffff << shift);
    shifted = total >>> shift;
    lift = (shift != 4'd0) & ~total[18] & ((total & low_mask) == low_mask);
    return shifted + 19'(lift);
  endfunction

  // U3 PARTIAL PRODUCTS
  logic clk_u3;
  logic signed [9:0] bin_i [2];   // X, Y
  logic signed [9:0] bin_q [2];
  logic [WIDTH-1:0] rounding_row;
  logic [ROWS-1:0][WIDTH-1:0] rows [4];   // X real, X imaginary, Y real, Y imaginary
  logic [WIDTH-1:0] partial_sum [4];
  logic [WIDTH-1:1] partial_carry [4];
  logic [3:0] mu_u3;

  feq_clock_gate u_gate_u3 (
    .clk(clk),
    .enable(enable[0] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_u3)
  );

  assign bin_i = '{xr_i, yr_i};
  assign bin_q = '{xr_q, yr_q};
  assign rounding_row = offset_row(mu);

  for (genvar b = 0; b < 2; b++) begin : g_bin
    assign rows[2*b] = {product_rows(e_q, bin_q[b], 1'b0), product_rows(e_i, bin_i[b], 1'b0), rounding_row};
    assign rows[2*b+1] = {product_rows(e_i, bin_q[b], 1'b1), product_rows(e_q, bin_i[b], 1'b0), rounding_row};
  end

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [7:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;
    logic [1:0][WIDTH-1:0] level5;

    // 11 rows to 2
    assign level1 = {rows[p][10:9], full_add(rows[p][8:6]), full_add(rows[p][5:3]), full_add(rows[p][2:0])};
    assign level2 = {level1[7:6], full_add(level1[5:3]), full_add(level1[2:0])};
    assign level3 = {full_add(level2[5:3]), full_add(level2[2:0])};
    assign level4 = {level3[3], full_add(level3[2:0])};
    assign level5 = full_add(level4);

    always_ff @(posedge clk_u3) begin
      partial_sum[p] <= level5[0];
      partial_carry[p] <= level5[1][WIDTH-1:1];
    end
  end

  always_ff @(posedge clk_u3) begin
    mu_u3 <= mu;
  end

  // U4 ADD
  logic clk_u4;
  logic signed [18:0] total [4];
  logic [3:0] mu_u4;

  feq_clock_gate u_gate_u4 (
    .clk(clk),
    .enable(enable[1] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_u4)
  );

  always_ff @(posedge clk_u4) begin
    for (int p = 0; p < 4; p++)
      total[p] <= partial_sum[p] + {partial_carry[p], 1'b0};
    mu_u4 <= mu_u3;
  end

  // U5 SHIFT AND ROUND
  logic clk_u5;

  feq_clock_gate u_gate_u5 (
    .clk(clk),
    .enable(enable[2] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_u5)
  );

  always_ff @(posedge clk_u5) begin
    dx_i <= round_shift(total[0], mu_u4);
    dx_q <= round_shift(total[1], mu_u4);
    dy_i <= round_shift(total[2], mu_u4);
    dy_q <= round_shift(total[3], mu_u4);
  end

endmodule
