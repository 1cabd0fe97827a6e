// West port registers and block framing of the input bins.
module feq_bin_in #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  fft_valid,
  input  logic                  fft_start,
  input  logic [10*LANES-1:0]   fft_x_i,
  input  logic [10*LANES-1:0]   fft_x_q,
  input  logic [10*LANES-1:0]   fft_y_i,
  input  logic [10*LANES-1:0]   fft_y_q,
  output logic                  bin_start,      // cycle 0
  output logic                  bin_advance,    // cycle 0
  output logic [10*LANES-1:0]   x_i,            // F0
  output logic [10*LANES-1:0]   x_q,
  output logic [10*LANES-1:0]   y_i,
  output logic [10*LANES-1:0]   y_q,
  output logic                  valid_f0,
  output logic [LANES-1:0]      lane_valid_f0,
  output logic [3:0]            tap_valid_f0,
  output logic [5:0]            index_f0,
  output logic [1:0]            slot_f0,
  output logic                  complete_f0,
  output logic                  framing_f0
);

  logic       block_open;
  logic [5:0] bin_count;
  logic [1:0] slot;
  logic       last_bin;
  logic       cut;
  logic       accept;
  logic       port_clk;

  (* keep *) logic [LANES-1:0] lane_valid;   // one a lane
  (* keep *) logic [3:0]       tap_valid;    // one a tap unit

  // FRAMING
  assign bin_start = fft_valid & fft_start & ~rst;
  assign bin_advance = fft_valid & ~fft_start & block_open & ~rst;
  assign accept = bin_start | bin_advance;
  assign last_bin = bin_advance & (bin_count == 6'd63);
  assign cut = block_open & (~fft_valid | fft_start) & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
    end else begin
      block_open <= bin_start | (bin_advance & ~last_bin);
    end
  end

  // PORT REGISTERS
  // One clock gate for each group of about 20 port registers. The enable comes
  // straight from fft_valid, so each gate must sit one tree level above its
  // registers: a single gate for all 96 registers was clocked about 170 ps
  // ahead of the registers and failed its gating check (routed run).
  logic [3:0] field_clk;

  for (genvar g = 0; g < 4; g++) begin : g_field_gate
    feq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fft_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (field_clk[g])
    );
  end

  feq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fft_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge field_clk[0]) x_i <= fft_x_i;
  always_ff @(posedge field_clk[1]) x_q <= fft_x_q;
  always_ff @(posedge field_clk[2]) y_i <= fft_y_i;
  always_ff @(posedge field_clk[3]) y_q <= fft_y_q;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      bin_count <= 6'd0;
      slot <= 2'd0;
      index_f0 <= 6'd0;
      slot_f0 <= 2'd0;
    end else begin
      bin_count <= bin_start ? 6'd1 : bin_count + 6'd1;
      slot <= last_bin ? slot + 2'd1 : slot;
      index_f0 <= bin_start ? 6'd0 : bin_count;
      slot_f0 <= slot;
    end
  end

  // VALID COPIES
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_f0 <= 1'b0;
      lane_valid <= '0;
      tap_valid <= '0;
      complete_f0 <= 1'b0;
      framing_f0 <= 1'b0;
    end else begin
      valid_f0 <= accept;
      lane_valid <= {LANES{accept}};
      tap_valid <= {4{accept}};
      complete_f0 <= last_bin;
      framing_f0 <= cut;
    end
  end

  assign lane_valid_f0 = lane_valid;
  assign tap_valid_f0 = tap_valid;

endmodule
