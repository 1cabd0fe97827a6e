// Tap memory of one bank and polarization with its butterfly and tap update.
module feq_tap_unit #(
  parameter logic [1:0] UNIT = 2'd0     // {bank, polarization}
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               valid_f0,
  input  logic [5:0]         index_f0,
  input  logic signed [9:0]  xr_i,              // F3
  input  logic signed [9:0]  xr_q,
  input  logic signed [9:0]  yr_i,
  input  logic signed [9:0]  yr_q,
  output logic signed [9:0]  out_i,             // F6
  output logic signed [9:0]  out_q,
  input  logic               valid_u1,
  input  logic               valid_u2,
  input  logic [5:0]         index_u1,
  input  logic signed [7:0]  e_i,               // U2
  input  logic signed [7:0]  e_q,
  input  logic signed [9:0]  qx_i,              // U2
  input  logic signed [9:0]  qx_q,
  input  logic signed [9:0]  qy_i,
  input  logic signed [9:0]  qy_q,
  input  logic [3:0]         mu,                // U2
  input  logic               adapt_en,
  input  logic               host_read_pending,
  input  logic               host_write,
  input  logic [1:0]         host_unit,
  input  logic [5:0]         host_address,
  input  logic               host_half,         // 0 upper tap, 1 lower tap
  input  logic [31:0]        host_write_data,
  output logic               host_hit,
  output logic               host_data_valid,
  output logic [31:0]        host_read_data,
  output logic [2:0]         displaced
);

  logic               index_clk;
  logic [5:0]         index_f1;
  logic               read_enable;
  logic [5:0]         read_address;
  logic [63:0]        tap_word;
  logic               host_mine;
  logic               host_write_here;
  logic [1:0]         host_mask;
  logic               host_hit_f3;
  logic               update_write;
  logic               write_enable;
  logic [5:0]         write_address;
  logic [63:0]        write_data;
  logic [1:0]         write_half;
  logic               u2_clk;
  logic               u3_clk;
  logic               u4_clk;
  logic               u5_clk;
  logic               u6_clk;
  logic [5:0]         index_u2;
  logic [5:0]         index_u3;
  logic [5:0]         index_u4;
  logic [5:0]         index_u5;
  logic [5:0]         index_u6;
  logic [1:0]         mask_u3;
  logic [1:0]         mask_u4;
  logic [1:0]         mask_u5;
  logic [1:0]         mask_u6;
  logic [1:0]         clear_u2;
  logic [1:0]         clear_u3;
  logic [1:0]         clear_u4;
  logic [1:0]         clear_u5;
  logic [63:0]        tap_u4;
  logic [63:0]        tap_u5;
  logic [63:0]        tap_u6;
  logic signed [18:0] dx_i;
  logic signed [18:0] dx_q;
  logic signed [18:0] dy_i;
  logic signed [18:0] dy_q;

  (* keep *) logic valid_f1;
  (* keep *) logic valid_f2;
  (* keep *) logic valid_f3;
  (* keep *) logic valid_f4;
  (* keep *) logic valid_f5;
  (* keep *) logic valid_u3;
  (* keep *) logic valid_u4;
  (* keep *) logic valid_u5;
  (* keep *) logic valid_u6;

  function automatic logic signed [15:0] add_sat16(logic signed [15:0] tap, logic signed [18:0] delta);
    logic signed [19:0] sum;
    sum = {{4{tap[15]}}, tap} + {delta[18], delta};
    if (sum > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (sum < -20'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  // FORWARD CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_f1 <= 1'b0;
      valid_f2 <= 1'b0;
      valid_f3 <= 1'b0;
      valid_f4 <= 1'b0;
      valid_f5 <= 1'b0;
    end else begin
      valid_f1 <= valid_f0;
      valid_f2 <= valid_f1;
      valid_f3 <= valid_f2;
      valid_f4 <= valid_f3;
      valid_f5 <= valid_f4;
    end
  end

  feq_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (valid_f0 | rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_f1 <= index_f0;
  end

  // READ PORT
  // Priority: the forward bin, then the update's own read, then the host.
  assign host_mine = host_unit == UNIT;
  assign read_enable = valid_f1 | valid_u1 | (host_read_pending & host_mine);

  always_comb begin
    if (valid_f1) begin
      read_address = index_f1;
    end else if (valid_u1) begin
      read_address = index_u1;
    end else begin
      read_address = host_address;
    end
  end

  assign host_hit = host_read_pending & host_mine & read_enable & (read_address == host_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      host_hit_f3 <= 1'b0;
      host_data_valid <= 1'b0;
    end else begin
      host_hit_f3 <= host_hit;
      host_data_valid <= host_hit_f3;
    end
  end

  assign host_read_data = host_half ? tap_word[31:0] : tap_word[63:32];

  // WRITE PORT
  // A host write takes the port, drops the update written in the same cycle
  // and masks its tap off the updates of that bin already in flight.
  assign host_write_here = host_write & host_mine;
  assign host_mask = host_half ? 2'b01 : 2'b10;
  assign update_write = valid_u6 & adapt_en & (|mask_u6);
  assign write_enable = (host_write_here | update_write) & ~rst;
  assign write_address = host_write_here ? host_address : index_u6;
  assign write_data = host_write_here ? {host_write_data, host_write_data} : tap_u6;
  assign write_half = host_write_here ? host_mask : mask_u6;

  feq_sram_tap u_sram (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (tap_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_half    (write_half)
  );

  // BUTTERFLY
  feq_butterfly u_butterfly (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  ({valid_f5, valid_f4, valid_f3}),
    .ha_i    (tap_word[63:52]),
    .ha_q    (tap_word[47:36]),
    .hb_i    (tap_word[31:20]),
    .hb_q    (tap_word[15:4]),
    .xr_i    (xr_i),
    .xr_q    (xr_q),
    .yr_i    (yr_i),
    .yr_q    (yr_q),
    .out_i   (out_i),
    .out_q   (out_q)
  );

  // GRADIENT
  feq_gradient u_gradient (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  ({valid_u4, valid_u3, valid_u2}),
    .e_i     (e_i),
    .e_q     (e_q),
    .xr_i    (qx_i),
    .xr_q    (qx_q),
    .yr_i    (qy_i),
    .yr_q    (qy_q),
    .mu      (mu),
    .dx_i    (dx_i),
    .dx_q    (dx_q),
    .dy_i    (dy_i),
    .dy_q    (dy_q)
  );

  // UPDATE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_u3 <= 1'b0;
      valid_u4 <= 1'b0;
      valid_u5 <= 1'b0;
      valid_u6 <= 1'b0;
    end else begin
      valid_u3 <= valid_u2 & adapt_en;
      valid_u4 <= valid_u3 & adapt_en;
      valid_u5 <= valid_u4 & adapt_en;
      valid_u6 <= valid_u5 & adapt_en;
    end
  end

  assign clear_u2 = (host_write_here && index_u2 == host_address) ? host_mask : 2'b00;
  assign clear_u3 = (host_write_here && index_u3 == host_address) ? host_mask : 2'b00;
  assign clear_u4 = (host_write_here && index_u4 == host_address) ? host_mask : 2'b00;
  assign clear_u5 = (host_write_here && index_u5 == host_address) ? host_mask : 2'b00;

  always_comb begin
    displaced = 3'd0;
    if (update_write && host_write_here) begin
      displaced = displaced + 3'd1;
    end
    if (valid_u2 && adapt_en && clear_u2 != 2'b00) begin
      displaced = displaced + 3'd1;
    end
    if (valid_u3 && adapt_en && (clear_u3 & mask_u3) != 2'b00) begin
      displaced = displaced + 3'd1;
    end
    if (valid_u4 && adapt_en && (clear_u4 & mask_u4) != 2'b00) begin
      displaced = displaced + 3'd1;
    end
    if (valid_u5 && adapt_en && (clear_u5 & mask_u5) != 2'b00) begin
      displaced = displaced + 3'd1;
    end
  end

  // UPDATE PIPELINE
  feq_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (valid_u1 | rst),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  feq_clock_gate u_u3_gate (
    .clk         (clk),
    .enable      (valid_u2 | rst),
    .test_enable (scan_en),
    .gated_clk   (u3_clk)
  );

  feq_clock_gate u_u4_gate (
    .clk         (clk),
    .enable      (valid_u3 | rst),
    .test_enable (scan_en),
    .gated_clk   (u4_clk)
  );

  feq_clock_gate u_u5_gate (
    .clk         (clk),
    .enable      (valid_u4 | rst),
    .test_enable (scan_en),
    .gated_clk   (u5_clk)
  );

  feq_clock_gate u_u6_gate (
    .clk         (clk),
    .enable      (valid_u5 | rst),
    .test_enable (scan_en),
    .gated_clk   (u6_clk)
  );

  always_ff @(posedge u2_clk) begin
    index_u2 <= index_u1;
  end

  always_ff @(posedge u3_clk) begin
    index_u3 <= index_u2;
    mask_u3 <= ~clear_u2;
  end

  // The tap word of the update is the read of its cycle 2, registered at the
  // end of cycle 3, so it is taken here and carried two stages.
  always_ff @(posedge u4_clk) begin
    index_u4 <= index_u3;
    mask_u4 <= mask_u3 & ~clear_u3;
    tap_u4 <= tap_word;
  end

  always_ff @(posedge u5_clk) begin
    index_u5 <= index_u4;
    mask_u5 <= mask_u4 & ~clear_u4;
    tap_u5 <= tap_u4;
  end

  always_ff @(posedge u6_clk) begin
    index_u6 <= index_u5;
    mask_u6 <= mask_u5 & ~clear_u5;
    tap_u6[63:48] <= add_sat16(tap_u5[63:48], dx_i);
    tap_u6[47:32] <= add_sat16(tap_u5[47:32], dx_q);
    tap_u6[31:16] <= add_sat16(tap_u5[31:16], dy_i);
    tap_u6[15:0] <= add_sat16(tap_u5[15:0], dy_q);
  end

endmodule
