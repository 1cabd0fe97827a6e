// Delay buffer of one lane, holding its rotated bins for four blocks.
module feq_delay_buf (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              valid_f0,
  input  logic              valid_f1,
  input  logic              valid_f2,
  input  logic              valid_f3,
  input  logic [5:0]        index_f0,
  input  logic [1:0]        slot_f0,
  input  logic signed [9:0] xr_i,       // F3
  input  logic signed [9:0] xr_q,
  input  logic signed [9:0] yr_i,
  input  logic signed [9:0] yr_q,
  input  logic              valid_u0,
  input  logic              valid_u1,
  input  logic [5:0]        index_u0,
  input  logic [1:0]        slot_u0,
  output logic signed [9:0] qx_i,       // U2
  output logic signed [9:0] qx_q,
  output logic signed [9:0] qy_i,
  output logic signed [9:0] qy_q
);

  logic [5:0]  index_f1;
  logic [5:0]  index_f2;
  logic [5:0]  index_f3;
  logic [1:0]  slot_f1;
  logic [1:0]  slot_f2;
  logic [1:0]  slot_f3;
  logic        f1_clk;
  logic        f2_clk;
  logic        f3_clk;
  logic        u2_clk;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [39:0] write_data;
  logic [6:0]  read_address;
  logic        read_half_u1;
  logic [39:0] half0_data;
  logic [39:0] half1_data;

  // WRITE ADDRESS PIPELINE
  feq_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (valid_f0 | rst),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  feq_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (valid_f1 | rst),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  feq_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (valid_f2 | rst),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always_ff @(posedge f1_clk) begin
    index_f1 <= index_f0;
    slot_f1 <= slot_f0;
  end

  always_ff @(posedge f2_clk) begin
    index_f2 <= index_f1;
    slot_f2 <= slot_f1;
  end

  always_ff @(posedge f3_clk) begin
    index_f3 <= index_f2;
    slot_f3 <= slot_f2;
  end

  // MACROS
  // Half h holds bins with bin[6] = h, so index bit 5 picks the macro.
  assign write_enable = valid_f3 & ~rst;
  assign write_address = {slot_f3, index_f3[4:0]};
  assign write_data = {xr_i, xr_q, yr_i, yr_q};
  assign read_address = {slot_u0, index_u0[4:0]};

  feq_sram_delay u_half0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid_u0 & ~index_u0[5]),
    .read_address  (read_address),
    .read_data     (half0_data),
    .write_enable  (write_enable & ~index_f3[5]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  feq_sram_delay u_half1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid_u0 & index_u0[5]),
    .read_address  (read_address),
    .read_data     (half1_data),
    .write_enable  (write_enable & index_f3[5]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_half_u1 <= 1'b0;
    end else if (valid_u0) begin
      read_half_u1 <= index_u0[5];
    end
  end

  feq_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (valid_u1 | rst),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    {qx_i, qx_q, qy_i, qy_q} <= read_half_u1 ? half1_data : half0_data;
  end

endmodule
