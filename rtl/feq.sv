// Ronaldsay-FEQ adaptive 2x2 frequency-domain equalizer slice.
module feq (
  input  logic        fft_valid,
  input  logic        fft_start,
  input  logic [19:0] fft_x_i,
  input  logic [19:0] fft_x_q,
  input  logic [19:0] fft_y_i,
  input  logic [19:0] fft_y_q,
  output logic        ifft_valid,
  output logic [19:0] ifft_x_i,
  output logic [19:0] ifft_x_q,
  output logic [19:0] ifft_y_i,
  output logic [19:0] ifft_y_q,
  input  logic        err_valid,
  input  logic        err_start,
  input  logic [15:0] err_x_i,
  input  logic [15:0] err_x_q,
  input  logic [15:0] err_y_i,
  input  logic [15:0] err_y_q,
  input  logic        slope_valid,
  input  logic [15:0] slope_value,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n
);

  localparam int LANES = 2;

  if (LANES != 2) begin : g_lanes_check
    $error("feq is built for LANES = 2 only");
  end

  // RESETS
  logic core_rst;
  logic cfg_rst;

  feq_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  feq_reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // SCAN
  // Chains are stitched after placement, which rewires the scan outputs.
  logic unused_scan;

  assign scan_out = 16'd0;
  assign unused_scan = ^scan_in;

  // REGISTER PORT
  logic        core_request;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  feq_reg_port u_reg_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_data        (core_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  // CORE REGISTERS
  logic            adapt_en;
  logic [3:0]      tap_adapt_en;
  logic            rotate_en;
  logic [3:0]      mu;
  logic [5:0]      slice;
  logic            framing;
  logic            unmatched;
  logic            dropped;
  logic [3:0][2:0] displaced;
  logic            host_read_pending;
  logic            host_write;
  logic [1:0]      host_unit;
  logic [5:0]      host_address;
  logic            host_half;
  logic [31:0]     host_write_data;
  logic [3:0]      host_hit;
  logic [3:0]      host_data_valid;
  logic [3:0][31:0] host_read_data;

  feq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .request           (core_request),
    .request_write     (core_write),
    .request_address   (core_address),
    .request_data      (core_data),
    .acknowledge       (core_acknowledge),
    .read_data         (core_read_data),
    .adapt_en          (adapt_en),
    .tap_adapt_en      (tap_adapt_en),
    .rotate_en         (rotate_en),
    .mu                (mu),
    .slice             (slice),
    .framing           (framing),
    .unmatched         (unmatched),
    .dropped           (dropped),
    .displaced         (displaced),
    .host_read_pending (host_read_pending),
    .host_write        (host_write),
    .host_unit         (host_unit),
    .host_address      (host_address),
    .host_half         (host_half),
    .host_write_data   (host_write_data),
    .host_hit          (host_hit),
    .host_data_valid   (host_data_valid),
    .host_read_data    (host_read_data)
  );

  // BIN INPUT
  logic             bin_start;
  logic             bin_advance;
  logic [19:0]      x_i;
  logic [19:0]      x_q;
  logic [19:0]      y_i;
  logic [19:0]      y_q;
  logic             valid_f0;
  logic [LANES-1:0] lane_valid_f0;
  logic [3:0]       tap_valid_f0;
  logic [5:0]       index_f0;
  logic [1:0]       slot_f0;
  logic             complete_f0;

  feq_bin_in #(
    .LANES (LANES)
  ) u_bin_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid),
    .fft_start     (fft_start),
    .fft_x_i       (fft_x_i),
    .fft_x_q       (fft_x_q),
    .fft_y_i       (fft_y_i),
    .fft_y_q       (fft_y_q),
    .bin_start     (bin_start),
    .bin_advance   (bin_advance),
    .x_i           (x_i),
    .x_q           (x_q),
    .y_i           (y_i),
    .y_q           (y_q),
    .valid_f0      (valid_f0),
    .lane_valid_f0 (lane_valid_f0),
    .tap_valid_f0  (tap_valid_f0),
    .index_f0      (index_f0),
    .slot_f0       (slot_f0),
    .complete_f0   (complete_f0),
    .framing_f0    (framing)
  );

  // PHASE
  logic [8:0] lane_phase [LANES];

  feq_phase #(
    .LANES (LANES)
  ) u_phase (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .slope_valid (slope_valid),
    .slope_value (slope_value),
    .slice       (slice),
    .rotate_en   (rotate_en),
    .bin_start   (bin_start),
    .bin_advance (bin_advance),
    .phase       (lane_phase)
  );

  // LANE VALID COPIES
  (* keep *) logic [LANES-1:0] lane_valid_f1;
  (* keep *) logic [LANES-1:0] lane_valid_f2;
  (* keep *) logic [LANES-1:0] lane_valid_f3;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_valid_f1 <= '0;
      lane_valid_f2 <= '0;
      lane_valid_f3 <= '0;
    end else begin
      lane_valid_f1 <= lane_valid_f0;
      lane_valid_f2 <= lane_valid_f1;
      lane_valid_f3 <= lane_valid_f2;
    end
  end

  // ERROR INPUT
  logic [LANES-1:0] lane_valid_u0;
  logic [LANES-1:0] lane_valid_u1;
  logic [5:0]       index_u0;
  logic [1:0]       slot_u0;
  logic [3:0]       tap_valid_u1;
  logic [3:0]       tap_valid_u2;
  logic [5:0]       index_u1;
  logic [15:0]      ex_i;
  logic [15:0]      ex_q;
  logic [15:0]      ey_i;
  logic [15:0]      ey_q;
  logic [3:0][3:0]  tap_mu_u2;

  feq_err_in #(
    .LANES (LANES)
  ) u_err_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .err_valid     (err_valid),
    .err_start     (err_start),
    .err_x_i       (err_x_i),
    .err_x_q       (err_x_q),
    .err_y_i       (err_y_i),
    .err_y_q       (err_y_q),
    .valid_f0      (valid_f0),
    .index_f0      (index_f0),
    .slot_f0       (slot_f0),
    .complete_f0   (complete_f0),
    .adapt_en      (adapt_en),
    .mu            (mu),
    .lane_valid_u0 (lane_valid_u0),
    .lane_valid_u1 (lane_valid_u1),
    .index_u0      (index_u0),
    .slot_u0       (slot_u0),
    .tap_valid_u1  (tap_valid_u1),
    .tap_valid_u2  (tap_valid_u2),
    .index_u1      (index_u1),
    .ex_i          (ex_i),
    .ex_q          (ex_q),
    .ey_i          (ey_i),
    .ey_q          (ey_q),
    .tap_mu_u2     (tap_mu_u2),
    .unmatched     (unmatched),
    .dropped       (dropped)
  );

  // LANES
  logic signed [11:0] cos_value [LANES];
  logic signed [11:0] sin_value [LANES];
  logic signed [9:0]  xr_i [LANES];
  logic signed [9:0]  xr_q [LANES];
  logic signed [9:0]  yr_i [LANES];
  logic signed [9:0]  yr_q [LANES];
  logic signed [9:0]  qx_i [LANES];
  logic signed [9:0]  qx_q [LANES];
  logic signed [9:0]  qy_i [LANES];
  logic signed [9:0]  qy_q [LANES];

  feq_sincos u_sincos_l0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .enable    (lane_valid_f0[0]),
    .phase     (lane_phase[0]),
    .cos_value (cos_value[0]),
    .sin_value (sin_value[0])
  );

  feq_rotator u_rotator_l0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .enable    ({lane_valid_f2[0], lane_valid_f1[0], lane_valid_f0[0]}),
    .x_i       (x_i[9:0]),
    .x_q       (x_q[9:0]),
    .y_i       (y_i[9:0]),
    .y_q       (y_q[9:0]),
    .cos_value (cos_value[0]),
    .sin_value (sin_value[0]),
    .xr_i      (xr_i[0]),
    .xr_q      (xr_q[0]),
    .yr_i      (yr_i[0]),
    .yr_q      (yr_q[0])
  );

  feq_delay_buf u_delay_l0 (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .valid_f0 (lane_valid_f0[0]),
    .valid_f1 (lane_valid_f1[0]),
    .valid_f2 (lane_valid_f2[0]),
    .valid_f3 (lane_valid_f3[0]),
    .index_f0 (index_f0),
    .slot_f0  (slot_f0),
    .xr_i     (xr_i[0]),
    .xr_q     (xr_q[0]),
    .yr_i     (yr_i[0]),
    .yr_q     (yr_q[0]),
    .valid_u0 (lane_valid_u0[0]),
    .valid_u1 (lane_valid_u1[0]),
    .index_u0 (index_u0),
    .slot_u0  (slot_u0),
    .qx_i     (qx_i[0]),
    .qx_q     (qx_q[0]),
    .qy_i     (qy_i[0]),
    .qy_q     (qy_q[0])
  );

  feq_sincos u_sincos_l1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .enable    (lane_valid_f0[1]),
    .phase     (lane_phase[1]),
    .cos_value (cos_value[1]),
    .sin_value (sin_value[1])
  );

  feq_rotator u_rotator_l1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .enable    ({lane_valid_f2[1], lane_valid_f1[1], lane_valid_f0[1]}),
    .x_i       (x_i[19:10]),
    .x_q       (x_q[19:10]),
    .y_i       (y_i[19:10]),
    .y_q       (y_q[19:10]),
    .cos_value (cos_value[1]),
    .sin_value (sin_value[1]),
    .xr_i      (xr_i[1]),
    .xr_q      (xr_q[1]),
    .yr_i      (yr_i[1]),
    .yr_q      (yr_q[1])
  );

  feq_delay_buf u_delay_l1 (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .valid_f0 (lane_valid_f0[1]),
    .valid_f1 (lane_valid_f1[1]),
    .valid_f2 (lane_valid_f2[1]),
    .valid_f3 (lane_valid_f3[1]),
    .index_f0 (index_f0),
    .slot_f0  (slot_f0),
    .xr_i     (xr_i[1]),
    .xr_q     (xr_q[1]),
    .yr_i     (yr_i[1]),
    .yr_q     (yr_q[1]),
    .valid_u0 (lane_valid_u0[1]),
    .valid_u1 (lane_valid_u1[1]),
    .index_u0 (index_u0),
    .slot_u0  (slot_u0),
    .qx_i     (qx_i[1]),
    .qx_q     (qx_q[1]),
    .qy_i     (qy_i[1]),
    .qy_q     (qy_q[1])
  );

  // TAP UNITS
  // Unit (b, x) holds Hxx and Hxy of bank b and gives lane b its X output,
  // unit (b, y) holds Hyx and Hyy and gives the Y output.
  logic signed [9:0] tap_out_i [4];
  logic signed [9:0] tap_out_q [4];

  feq_tap_unit #(
    .UNIT (2'd0)
  ) u_tap_b0_x (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .valid_f0          (tap_valid_f0[0]),
    .index_f0          (index_f0),
    .xr_i              (xr_i[0]),
    .xr_q              (xr_q[0]),
    .yr_i              (yr_i[0]),
    .yr_q              (yr_q[0]),
    .out_i             (tap_out_i[0]),
    .out_q             (tap_out_q[0]),
    .valid_u1          (tap_valid_u1[0]),
    .valid_u2          (tap_valid_u2[0]),
    .index_u1          (index_u1),
    .e_i               (ex_i[7:0]),
    .e_q               (ex_q[7:0]),
    .qx_i              (qx_i[0]),
    .qx_q              (qx_q[0]),
    .qy_i              (qy_i[0]),
    .qy_q              (qy_q[0]),
    .mu                (tap_mu_u2[0]),
    .adapt_en          (tap_adapt_en[0]),
    .host_read_pending (host_read_pending),
    .host_write        (host_write),
    .host_unit         (host_unit),
    .host_address      (host_address),
    .host_half         (host_half),
    .host_write_data   (host_write_data),
    .host_hit          (host_hit[0]),
    .host_data_valid   (host_data_valid[0]),
    .host_read_data    (host_read_data[0]),
    .displaced         (displaced[0])
  );

  feq_tap_unit #(
    .UNIT (2'd1)
  ) u_tap_b0_y (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .valid_f0          (tap_valid_f0[1]),
    .index_f0          (index_f0),
    .xr_i              (xr_i[0]),
    .xr_q              (xr_q[0]),
    .yr_i              (yr_i[0]),
    .yr_q              (yr_q[0]),
    .out_i             (tap_out_i[1]),
    .out_q             (tap_out_q[1]),
    .valid_u1          (tap_valid_u1[1]),
    .valid_u2          (tap_valid_u2[1]),
    .index_u1          (index_u1),
    .e_i               (ey_i[7:0]),
    .e_q               (ey_q[7:0]),
    .qx_i              (qx_i[0]),
    .qx_q              (qx_q[0]),
    .qy_i              (qy_i[0]),
    .qy_q              (qy_q[0]),
    .mu                (tap_mu_u2[1]),
    .adapt_en          (tap_adapt_en[1]),
    .host_read_pending (host_read_pending),
    .host_write        (host_write),
    .host_unit         (host_unit),
    .host_address      (host_address),
    .host_half         (host_half),
    .host_write_data   (host_write_data),
    .host_hit          (host_hit[1]),
    .host_data_valid   (host_data_valid[1]),
    .host_read_data    (host_read_data[1]),
    .displaced         (displaced[1])
  );

  feq_tap_unit #(
    .UNIT (2'd2)
  ) u_tap_b1_x (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .valid_f0          (tap_valid_f0[2]),
    .index_f0          (index_f0),
    .xr_i              (xr_i[1]),
    .xr_q              (xr_q[1]),
    .yr_i              (yr_i[1]),
    .yr_q              (yr_q[1]),
    .out_i             (tap_out_i[2]),
    .out_q             (tap_out_q[2]),
    .valid_u1          (tap_valid_u1[2]),
    .valid_u2          (tap_valid_u2[2]),
    .index_u1          (index_u1),
    .e_i               (ex_i[15:8]),
    .e_q               (ex_q[15:8]),
    .qx_i              (qx_i[1]),
    .qx_q              (qx_q[1]),
    .qy_i              (qy_i[1]),
    .qy_q              (qy_q[1]),
    .mu                (tap_mu_u2[2]),
    .adapt_en          (tap_adapt_en[2]),
    .host_read_pending (host_read_pending),
    .host_write        (host_write),
    .host_unit         (host_unit),
    .host_address      (host_address),
    .host_half         (host_half),
    .host_write_data   (host_write_data),
    .host_hit          (host_hit[2]),
    .host_data_valid   (host_data_valid[2]),
    .host_read_data    (host_read_data[2]),
    .displaced         (displaced[2])
  );

  feq_tap_unit #(
    .UNIT (2'd3)
  ) u_tap_b1_y (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .valid_f0          (tap_valid_f0[3]),
    .index_f0          (index_f0),
    .xr_i              (xr_i[1]),
    .xr_q              (xr_q[1]),
    .yr_i              (yr_i[1]),
    .yr_q              (yr_q[1]),
    .out_i             (tap_out_i[3]),
    .out_q             (tap_out_q[3]),
    .valid_u1          (tap_valid_u1[3]),
    .valid_u2          (tap_valid_u2[3]),
    .index_u1          (index_u1),
    .e_i               (ey_i[15:8]),
    .e_q               (ey_q[15:8]),
    .qx_i              (qx_i[1]),
    .qx_q              (qx_q[1]),
    .qy_i              (qy_i[1]),
    .qy_q              (qy_q[1]),
    .mu                (tap_mu_u2[3]),
    .adapt_en          (tap_adapt_en[3]),
    .host_read_pending (host_read_pending),
    .host_write        (host_write),
    .host_unit         (host_unit),
    .host_address      (host_address),
    .host_half         (host_half),
    .host_write_data   (host_write_data),
    .host_hit          (host_hit[3]),
    .host_data_valid   (host_data_valid[3]),
    .host_read_data    (host_read_data[3]),
    .displaced         (displaced[3])
  );

  // BIN OUTPUT
  feq_bin_out #(
    .LANES (LANES)
  ) u_bin_out (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .valid_f0   (valid_f0),
    .xo_i       ({tap_out_i[2], tap_out_i[0]}),
    .xo_q       ({tap_out_q[2], tap_out_q[0]}),
    .yo_i       ({tap_out_i[3], tap_out_i[1]}),
    .yo_q       ({tap_out_q[3], tap_out_q[1]}),
    .ifft_valid (ifft_valid),
    .ifft_x_i   (ifft_x_i),
    .ifft_x_q   (ifft_x_q),
    .ifft_y_i   (ifft_y_i),
    .ifft_y_q   (ifft_y_q)
  );

endmodule
