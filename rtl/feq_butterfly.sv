// One output polarization of the 2x2 butterfly, h_a Xr + h_b Yr.
module feq_butterfly (
  input  logic clk, rst, scan_en,
  input  logic [2:0] enable,
  input  logic signed [11:0] ha_i, ha_q,
  input  logic signed [11:0] hb_i, hb_q,
  input  logic signed [9:0] xr_i, xr_q, yr_i, yr_q,
  output logic signed [9:0] out_i, out_q
);

  localparam int WIDTH = 24;
  localparam int ROWS = 25;

  // Each booth row keeps its sign bit inverted, so every product owes -2^12 (1 + 4 + 16 + 64 + 256).
  // The rounding offset is 2^9 - 1 instead of 2^9, and the final stage lifts non-negative ties by one.
  localparam int SIGN_OFFSET = -4 * 4096 * 341;
  localparam int ROUND_OFFSET = 511;
  localparam logic [WIDTH-1:0] OFFSET_ROW = WIDTH'(SIGN_OFFSET + ROUND_OFFSET);

  function automatic logic [12:0] booth_row(input logic signed [11:0] multiplicand, input logic [2:0] bits, input logic negate);
    logic [12:0] magnitude;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[11], multiplicand};
      3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
      default: magnitude = '0;
    endcase
    return magnitude ^ {13{bits[2] ^ negate}};
  endfunction

  // five booth rows, then the row of negation bits
  function automatic logic [5:0][WIDTH-1:0] product_rows(input logic signed [9:0] multiplier, input logic signed [11:0] multiplicand, input logic negate);
    logic [10:0] bits;
    logic [12:0] field;
    product_rows = '0;
    bits = {multiplier, 1'b0};
    for (int j = 0; j < 5; j++) begin
      field = booth_row(multiplicand, bits[2*j +: 3], negate);
      product_rows[j] = WIDTH'({~field[12], field[11:0]}) << (2 * j);
      product_rows[5][2*j] = bits[2*j+2] ^ negate;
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
  // because the total stays within 2^22 + 2^9 for any 12-bit taps and 10-bit bins.
  function automatic logic signed [9:0] round_saturate(input logic [WIDTH-1:0] sum, input logic [WIDTH-1:1] carry);
    logic [10:0] low;
    logic [13:0] upper, upper_next;
    logic lift;
    logic signed [13:0] rounded;
    low = 11'(sum[9:0]) + 11'({carry[9:1], 1'b0});
    upper = sum[23:10] + carry[23:10];
    upper_next = sum[23:10] + carry[23:10] + 14'd1;
    lift = low[10] | ((&low[9:0]) & ~upper[13]);
    rounded = lift ? upper_next : upper;
    if (rounded > 14'sd511)
      return 10'sd511;
    else if (rounded < -14'sd512)
      return -10'sd512;
    else
      return rounded[9:0];
  endfunction

  // F4 PARTIAL PRODUCTS
  logic clk_f4;
  logic [ROWS-1:0][WIDTH-1:0] rows [2];   // real, imaginary
  logic [5:0][WIDTH-1:0] reduced [2];

  feq_clock_gate u_gate_f4 (
    .clk(clk),
    .enable(enable[0] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f4)
  );

  assign rows[0] = {product_rows(yr_q, hb_q, 1'b1), product_rows(yr_i, hb_i, 1'b0),
                    product_rows(xr_q, ha_q, 1'b1), product_rows(xr_i, ha_i, 1'b0), OFFSET_ROW};
  assign rows[1] = {product_rows(yr_i, hb_q, 1'b0), product_rows(yr_q, hb_i, 1'b0),
                    product_rows(xr_i, ha_q, 1'b0), product_rows(xr_q, ha_i, 1'b0), OFFSET_ROW};

  // F5 CARRY SAVE
  logic clk_f5;
  logic [WIDTH-1:0] partial_sum [2];
  logic [WIDTH-1:1] partial_carry [2];

  feq_clock_gate u_gate_f5 (
    .clk(clk),
    .enable(enable[1] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f5)
  );

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [16:0][WIDTH-1:0] level1;
    logic [11:0][WIDTH-1:0] level2;
    logic [7:0][WIDTH-1:0] level3;
    logic [5:0][WIDTH-1:0] level4;
    logic [3:0][WIDTH-1:0] level5;
    logic [2:0][WIDTH-1:0] level6;
    logic [1:0][WIDTH-1:0] level7;

    // 25 rows to 6
    assign level1 = {rows[p][24],
                     full_add(rows[p][23:21]), full_add(rows[p][20:18]), full_add(rows[p][17:15]), full_add(rows[p][14:12]),
                     full_add(rows[p][11:9]), full_add(rows[p][8:6]), full_add(rows[p][5:3]), full_add(rows[p][2:0])};
    assign level2 = {level1[16:15], full_add(level1[14:12]), full_add(level1[11:9]), full_add(level1[8:6]),
                     full_add(level1[5:3]), full_add(level1[2:0])};
    assign level3 = {full_add(level2[11:9]), full_add(level2[8:6]), full_add(level2[5:3]), full_add(level2[2:0])};
    assign level4 = {level3[7:6], full_add(level3[5:3]), full_add(level3[2:0])};

    always_ff @(posedge clk_f4) begin
      reduced[p] <= level4;
    end

    // 6 rows to 2
    assign level5 = {full_add(reduced[p][5:3]), full_add(reduced[p][2:0])};
    assign level6 = {level5[3], full_add(level5[2:0])};
    assign level7 = full_add(level6);

    always_ff @(posedge clk_f5) begin
      partial_sum[p] <= level7[0];
      partial_carry[p] <= level7[1][WIDTH-1:1];
    end
  end

  // F6 ADD ROUND SATURATE
  logic clk_f6;

  feq_clock_gate u_gate_f6 (
    .clk(clk),
    .enable(enable[2] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_f6)
  );

  always_ff @(posedge clk_f6) begin
    out_i <= round_saturate(partial_sum[0], partial_carry[0]);
    out_q <= round_saturate(partial_sum[1], partial_carry[1]);
  end

endmodule
