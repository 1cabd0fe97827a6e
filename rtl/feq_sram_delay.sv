// Delay-buffer memory wrapper holding 40 bits of rotated bins a word.
module feq_sram_delay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [39:0] read_data,       // macro output, the cycle after the read
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [39:0] write_data
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] macro_data;
  logic [23:0] unused_data;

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

  // Bits 63:40 are never written, so they stay unknown and are not read.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({24'd0, write_data}),
    .wmask_in  ({24'd0, {40{1'b1}}})
  );

  assign read_data = macro_data[39:0];
  assign unused_data = macro_data[63:40];

endmodule
