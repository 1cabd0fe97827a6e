// Tap memory wrapper with gated macro clocks and a registered read port.
module feq_sram_tap (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,       // two cycles after the read cycle
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_half       // [1] upper tap, [0] lower tap
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] write_mask;
  logic [63:0] macro_data;
  logic        read_pending;
  logic        bypass_hit;
  logic [1:0]  bypass_half;
  logic [63:0] bypass_data;
  logic        bypass_clk;
  logic        data_clk;
  logic [63:0] merged_data;

  // MACRO
  feq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  feq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  assign write_mask = {{32{write_half[1]}}, {32{write_half[0]}}};

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // SAME-EDGE BYPASS
  // The macro is not trusted to resolve a read and a write of one word at
  // one edge, so the written halves are kept here and replace its output.
  assign bypass_hit = read_enable & write_enable & (read_address == write_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      bypass_half <= 2'b00;
    end else begin
      read_pending <= read_enable;
      bypass_half <= bypass_hit ? write_half : 2'b00;
    end
  end

  feq_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_hit | rst),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= write_data;
  end

  // READ REGISTER
  assign merged_data[63:32] = bypass_half[1] ? bypass_data[63:32] : macro_data[63:32];
  assign merged_data[31:0] = bypass_half[0] ? bypass_data[31:0] : macro_data[31:0];

  feq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= merged_data;
  end

endmodule
