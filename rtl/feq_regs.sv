// Core-domain register file, status counters and host tap access.
module feq_regs #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             request,             // synchronized
  input  logic             request_write,       // held by the port
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,           // holding register, not reset
  output logic             adapt_en,
  output logic [3:0]       tap_adapt_en,
  output logic             rotate_en,
  output logic [3:0]       mu,
  output logic [5:0]       slice,
  input  logic             framing,
  input  logic             unmatched,
  input  logic             dropped,
  input  logic [3:0][2:0]  displaced,
  output logic             host_read_pending,
  output logic             host_write,
  output logic [1:0]       host_unit,
  output logic [5:0]       host_address,
  output logic             host_half,
  output logic [31:0]      host_write_data,
  input  logic [3:0]       host_hit,
  input  logic [3:0]       host_data_valid,
  input  logic [3:0][31:0] host_read_data
);

  localparam logic [31:0] Id = 32'h4645_0100 | 32'(LANES);

  localparam logic [11:0] AddrId       = 12'h000;
  localparam logic [11:0] AddrControl  = 12'h001;
  localparam logic [11:0] AddrMu       = 12'h002;
  localparam logic [11:0] AddrSlice    = 12'h003;
  localparam logic [11:0] AddrStatus   = 12'h004;
  localparam logic [11:0] AddrDrops    = 12'h005;
  localparam logic [11:0] AddrFrames   = 12'h006;

  typedef enum logic [1:0] {
    Idle,
    TapWait,
    Done,
    Acked
  } state_t;

  state_t      state;
  logic        take;
  logic        armed;
  logic        tap_access;
  logic        take_write;
  logic        take_tap_read;
  logic        take_tap_write;
  logic        config_clk;
  logic        host_clk;
  logic        served;
  logic        timed_out;
  logic [6:0]  wait_count;
  logic        wait_clk;
  logic        tap_ready;
  logic [31:0] tap_data;
  logic        load_read;
  logic [31:0] register_data;
  logic        read_clk;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [15:0] dropped_bins;
  logic [15:0] displaced_writes;
  logic [15:0] framing_errors;
  logic [2:0]  displaced_total;
  logic        count_clk;

  (* keep *) logic [3:0] adapt_copy;    // one a tap unit

  // REQUEST DECODE
  // After a core reset a request is taken only once the synchronized request
  // has been seen low. The register port withdraws a request that a core
  // reset met and raises it again, so a request left up from before the reset
  // is never run again, and the read-data holding register cannot change
  // while the port may be sampling it.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | ~request;
    end
  end

  assign take = request & armed & (state == Idle);
  assign tap_access = request_address[11:9] == 3'b001;
  assign take_write = take & request_write & ~tap_access;
  assign take_tap_read = take & ~request_write & tap_access;
  assign take_tap_write = take & request_write & tap_access;

  // HANDSHAKE
  // A pending request is abandoned as soon as the synchronized request falls,
  // and the acknowledge is raised only while the request is still up.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (take_tap_read) begin
            state <= TapWait;
          end else if (take) begin
            state <= Done;
          end
        end
        TapWait: begin
          if (!request) begin
            state <= Idle;
          end else if (tap_ready) begin
            state <= Done;
          end
        end
        Done: begin
          state <= request ? Acked : Idle;
          acknowledge <= request;
        end
        Acked: begin
          if (!request) begin
            state <= Idle;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  feq_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_write | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      adapt_copy <= '0;
      rotate_en <= 1'b0;
      mu <= 4'd0;
      slice <= 6'd0;
    end else begin
      if (request_address == AddrControl) begin
        adapt_en <= request_data[0];
        adapt_copy <= {4{request_data[0]}};
        rotate_en <= request_data[1];
      end
      if (request_address == AddrMu) begin
        mu <= request_data[3:0];
      end
      if (request_address == AddrSlice) begin
        slice <= request_data[5:0];
      end
    end
  end

  assign tap_adapt_en = adapt_copy;

  // HOST TAP ACCESS
  // TAP word 0x200 + 4 bin + t: bin[0] picks the bank, t[1] the polarization
  // and t[0] the half of the macro word.
  feq_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_unit <= {request_address[2], request_address[1]};
    host_address <= request_address[8:3];
    host_half <= request_address[0];
    host_write_data <= request_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_write <= 1'b0;
      host_read_pending <= 1'b0;
      served <= 1'b0;
    end else begin
      host_write <= take_tap_write;
      host_read_pending <= take_tap_read | (host_read_pending & request & ~(|host_hit) & ~timed_out);
      served <= (state == TapWait) & request & (served | (host_read_pending & (|host_hit)));
    end
  end

  // A tap read that no macro read serves within 128 cycles returns 0.
  feq_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (take_tap_read | host_read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (rst || take_tap_read) begin
      wait_count <= 7'd0;
    end else begin
      wait_count <= wait_count + 7'd1;
    end
  end

  assign timed_out = host_read_pending & ~(|host_hit) & (wait_count == 7'd127);

  always_comb begin
    tap_data = 32'd0;
    for (int u = 0; u < 4; u++) begin
      if (host_data_valid[u]) begin
        tap_data = tap_data | host_read_data[u];
      end
    end
  end

  assign tap_ready = timed_out | (served & (|host_data_valid));

  // READ DATA
  always_comb begin
    case (request_address)
      AddrId: register_data = Id;
      AddrControl: register_data = {30'd0, rotate_en, adapt_en};
      AddrMu: register_data = {28'd0, mu};
      AddrSlice: register_data = {26'd0, slice};
      AddrStatus: register_data = {27'd0, status};
      AddrDrops: register_data = {displaced_writes, dropped_bins};
      AddrFrames: register_data = {16'd0, framing_errors};
      default: register_data = 32'd0;
    endcase
  end

  // The holding register keeps its value through a core reset, because the
  // register port may still be sampling it, so its gate leaves out the reset.
  assign load_read = (take & ~request_write & ~tap_access) | ((state == TapWait) & request & tap_ready);

  feq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= (state == TapWait) ? tap_data : register_data;
  end

  // STATUS
  // Only the unit that a host write targets can report displaced updates.
  assign displaced_total = displaced[0] | displaced[1] | displaced[2] | displaced[3];
  assign status_set = {timed_out & request, displaced_total != 3'd0, dropped, unmatched, framing};
  assign status_clear = (take_write && request_address == AddrStatus) ? request_data[4:0] : 5'd0;

  // hardware set wins over clear

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // COUNTERS
  feq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (dropped | framing | (displaced_total != 3'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      dropped_bins <= 16'd0;
      displaced_writes <= 16'd0;
      framing_errors <= 16'd0;
    end else begin
      dropped_bins <= add_saturate(dropped_bins, dropped ? 3'(LANES) : 3'd0);
      displaced_writes <= add_saturate(displaced_writes, displaced_total);
      framing_errors <= add_saturate(framing_errors, {2'd0, framing});
    end
  end

  function automatic logic [15:0] add_saturate(logic [15:0] count, logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, step};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

endmodule
