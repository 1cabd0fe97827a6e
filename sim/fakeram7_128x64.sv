// Simulation model of the 128x64 single-port SRAM macro. At a clock edge with
// ce_in high, a write (we_in high) replaces the addressed word and a read
// returns it on rd_out. Read data is undefined after an edge with ce_in low,
// and after a write.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
