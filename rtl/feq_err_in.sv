// North port registers and matching of error blocks to input blocks.
module feq_err_in #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  err_valid,
  input  logic                  err_start,
  input  logic [8*LANES-1:0]    err_x_i,
  input  logic [8*LANES-1:0]    err_x_q,
  input  logic [8*LANES-1:0]    err_y_i,
  input  logic [8*LANES-1:0]    err_y_q,
  input  logic                  valid_f0,
  input  logic [5:0]            index_f0,
  input  logic [1:0]            slot_f0,
  input  logic                  complete_f0,
  input  logic                  adapt_en,
  input  logic [3:0]            mu,
  output logic [LANES-1:0]      lane_valid_u0,  // delay-buffer read
  output logic [LANES-1:0]      lane_valid_u1,
  output logic [5:0]            index_u0,
  output logic [1:0]            slot_u0,
  output logic [3:0]            tap_valid_u1,   // tap read
  output logic [3:0]            tap_valid_u2,   // gradient
  output logic [5:0]            index_u1,
  output logic [8*LANES-1:0]    ex_i,           // U2
  output logic [8*LANES-1:0]    ex_q,
  output logic [8*LANES-1:0]    ey_i,
  output logic [8*LANES-1:0]    ey_q,
  output logic [3:0][3:0]       tap_mu_u2,
  output logic                  unmatched,
  output logic                  dropped
);

  localparam int Width = 32 * LANES;

  logic [7:0]       due_count [4];
  logic [3:0]       due;
  logic [3:0]       counting;
  logic             due_clk;
  logic [1:0]       due_slot;
  logic             start_seen;
  logic             matched_start;
  logic             block_next;
  logic             last_error;
  logic             take;
  logic             error_open;
  logic [5:0]       error_count;
  logic [1:0]       error_slot;
  logic             error_adapt;
  logic [3:0]       error_mu;
  logic             port_clk;
  logic             valid_u0;
  logic             valid_u1;
  logic [Width-1:0] error_u0;
  logic [Width-1:0] error_u1;
  logic [3:0]       mu_u1;
  logic             u1_clk;
  logic             u2_clk;
  logic             forward_valid_f1;
  logic [5:0]       forward_index_f1;
  logic             forward_clk;
  logic             drop;

  (* keep *) logic [LANES-1:0] lane_u0;     // one a lane
  (* keep *) logic [LANES-1:0] lane_u1;
  (* keep *) logic [3:0]       tap_u1;      // one a tap unit
  (* keep *) logic [3:0]       tap_u2;
  (* keep *) logic [3:0][3:0]  tap_mu;

  // COMPLETED BLOCKS
  // A counter per slot is loaded one cycle after the last bin of a completed
  // block and reaches 1 exactly 192 cycles after that block started.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      counting[s] = due_count[s] != 8'd0;
      due[s] = due_count[s] == 8'd1;
    end
  end

  feq_clock_gate u_due_gate (
    .clk         (clk),
    .enable      (complete_f0 | (|counting) | rst),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        due_count[s] <= 8'd0;
      end else if (complete_f0 && slot_f0 == 2'(s)) begin
        due_count[s] <= 8'd128;
      end else if (counting[s]) begin
        due_count[s] <= due_count[s] - 8'd1;
      end
    end
  end

  always_comb begin
    due_slot = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (due[s]) begin
        due_slot = 2'(s);
      end
    end
  end

  // ERROR FRAMING
  assign start_seen = err_valid & err_start & ~rst;
  assign matched_start = start_seen & (|due);
  assign block_next = err_valid & ~err_start & error_open & ~rst;
  assign last_error = block_next & (error_count == 6'd63);
  assign take = adapt_en & (matched_start | (block_next & error_adapt));

  always_ff @(posedge clk) begin
    if (rst) begin
      error_open <= 1'b0;
      error_adapt <= 1'b0;
    end else begin
      error_open <= matched_start | (block_next & ~last_error);
      error_adapt <= adapt_en & (matched_start | error_adapt);
    end
  end

  // PORT REGISTERS
  // One clock gate for each group of 16 to 20 port registers. The enable comes
  // straight from err_valid, so each gate must sit one tree level above its
  // registers: a single gate for all 84 registers was clocked about 170 ps
  // ahead of the registers and failed its gating check (routed run).
  logic [3:0]       field_clk;
  logic [8*LANES-1:0] error_x_i_u0;
  logic [8*LANES-1:0] error_x_q_u0;
  logic [8*LANES-1:0] error_y_i_u0;
  logic [8*LANES-1:0] error_y_q_u0;

  for (genvar g = 0; g < 4; g++) begin : g_field_gate
    feq_clock_gate u_gate (
      .clk         (clk),
      .enable      (err_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (field_clk[g])
    );
  end

  always_ff @(posedge field_clk[0]) error_x_i_u0 <= err_x_i;
  always_ff @(posedge field_clk[1]) error_x_q_u0 <= err_x_q;
  always_ff @(posedge field_clk[2]) error_y_i_u0 <= err_y_i;
  always_ff @(posedge field_clk[3]) error_y_q_u0 <= err_y_q;

  assign error_u0 = {error_x_i_u0, error_x_q_u0, error_y_i_u0, error_y_q_u0};

  feq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (err_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      error_count <= 6'd0;
      error_slot <= 2'd0;
      error_mu <= 4'd0;
      index_u0 <= 6'd0;
      slot_u0 <= 2'd0;
    end else begin
      error_count <= start_seen ? 6'd1 : error_count + 6'd1;
      error_slot <= matched_start ? due_slot : error_slot;
      error_mu <= matched_start ? mu : error_mu;
      index_u0 <= start_seen ? 6'd0 : error_count;
      slot_u0 <= matched_start ? due_slot : error_slot;
    end
  end

  // UPDATE VALIDS
  // Clearing adapt_en removes every update still in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_u0 <= 1'b0;
      lane_u0 <= '0;
      valid_u1 <= 1'b0;
      lane_u1 <= '0;
      tap_u1 <= '0;
      tap_u2 <= '0;
    end else begin
      valid_u0 <= take;
      lane_u0 <= {LANES{take}};
      valid_u1 <= valid_u0 & adapt_en;
      lane_u1 <= {LANES{valid_u0 & adapt_en}};
      tap_u1 <= {4{valid_u0 & adapt_en}};
      tap_u2 <= {4{valid_u1 & ~drop & adapt_en}};
    end
  end

  assign lane_valid_u0 = lane_u0;
  assign lane_valid_u1 = lane_u1;
  assign tap_valid_u1 = tap_u1;
  assign tap_valid_u2 = tap_u2;

  // ERROR AND MU PIPELINE
  feq_clock_gate u_u1_gate (
    .clk         (clk),
    .enable      (valid_u0 | rst),
    .test_enable (scan_en),
    .gated_clk   (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    error_u1 <= error_u0;
    index_u1 <= index_u0;
    mu_u1 <= error_mu;
  end

  feq_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (valid_u1 | rst),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    {ex_i, ex_q, ey_i, ey_q} <= error_u1;
    tap_mu <= {4{mu_u1}};
  end

  assign tap_mu_u2 = tap_mu;

  // SHARED TAP READ
  // The update reads its tap through the forward read of the same bin, or on
  // its own when the forward path is idle. A forward read of another bin in
  // that cycle drops the error bin.
  feq_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (valid_f0 | rst),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_index_f1 <= index_f0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid_f1 <= 1'b0;
    end else begin
      forward_valid_f1 <= valid_f0;
    end
  end

  assign drop = valid_u1 & forward_valid_f1 & (forward_index_f1 != index_u1);

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      unmatched <= 1'b0;
      dropped <= 1'b0;
    end else begin
      unmatched <= start_seen & ~(|due);
      dropped <= drop & adapt_en;
    end
  end

endmodule
