// Register port on cfg_clk and its handshake crossing into core_clk.
module feq_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst_n,        // pin, for the port's own view of the core reset
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_request,      // core_clk
  output logic        core_write,        // held while the request is up
  output logic [11:0] core_address,
  output logic [31:0] core_data,
  input  logic        core_acknowledge,  // core_clk
  input  logic [31:0] core_read_data     // stable while the acknowledge is up
);

  typedef enum logic [1:0] {
    Idle,
    Request,
    Acked,
    Retry
  } state_t;

  state_t state;
  logic   request;
  logic   load;
  logic   accept;
  logic   hold_clk;
  logic   data_clk;
  logic   core_reset_async;
  logic   core_reset_delay;
  logic   core_reset_seen;
  logic   ack_sync;
  logic   ack_delay;
  logic   ack_seen;

  // CORE RESET VIEW
  // The asynchronous assertion catches a core reset of any length. Two plain
  // flops then make the view synchronous, and the acknowledge is delayed by
  // the same two flops so that an acknowledge cleared by that reset is never
  // seen ahead of the reset.
  feq_reset_sync u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset_async)
  );

  feq_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_acknowledge),
    .q   (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    core_reset_delay <= core_reset_async;
    core_reset_seen <= core_reset_delay;
    ack_delay <= ack_sync;
    ack_seen <= ack_delay;
  end

  // HANDSHAKE
  // A request that meets the core reset view is withdrawn, with its
  // acknowledge ignored, and raised again once the view has released and the
  // acknowledge is low. The core takes a request only after it has seen the
  // request low since its reset, so the transfer then runs once after the
  // reset, and a request acknowledged just before the reset is never run
  // again while its read data is being sampled.
  assign load = (state == Idle) & reg_req & ~ack_seen & ~core_reset_seen;
  assign accept = (state == Request) & ack_seen & ~core_reset_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= Idle;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (load) begin
            state <= Request;
            request <= 1'b1;
          end
        end
        Request: begin
          if (accept) begin
            state <= Acked;
            request <= 1'b0;
            reg_ack <= 1'b1;
          end else if (core_reset_seen) begin
            state <= Retry;
            request <= 1'b0;
          end
        end
        Acked: begin
          // acknowledged, waiting for both requests to fall
          if (!reg_req && !ack_seen) begin
            state <= Idle;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          // withdrawn by a core reset, waiting for the view and the
          // acknowledge to fall before the request is raised again
          if (!core_reset_seen && !ack_seen) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  feq_clock_gate u_data_gate (
    .clk         (cfg_clk),
    .enable      (accept | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

  // HELD REQUEST
  feq_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (load | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_write <= reg_we;
    core_address <= reg_addr;
    core_data <= reg_wdata;
  end

  // CROSSING INTO CORE_CLK
  feq_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (core_request)
  );

endmodule
