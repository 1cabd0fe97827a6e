// East port registers of the equalized bins.
module feq_bin_out #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  valid_f0,
  input  logic [10*LANES-1:0]   xo_i,        // F6
  input  logic [10*LANES-1:0]   xo_q,
  input  logic [10*LANES-1:0]   yo_i,
  input  logic [10*LANES-1:0]   yo_q,
  output logic                  ifft_valid,
  output logic [10*LANES-1:0]   ifft_x_i,
  output logic [10*LANES-1:0]   ifft_x_q,
  output logic [10*LANES-1:0]   ifft_y_i,
  output logic [10*LANES-1:0]   ifft_y_q
);

  logic [6:1] valid;
  logic       port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      ifft_valid <= 1'b0;
    end else begin
      valid <= {valid[5:1], valid_f0};
      ifft_valid <= valid[6];
    end
  end

  feq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (valid[6] | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    ifft_x_i <= xo_i;
    ifft_x_q <= xo_q;
    ifft_y_i <= yo_i;
    ifft_y_q <= yo_q;
  end

endmodule
