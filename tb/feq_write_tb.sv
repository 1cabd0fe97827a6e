`timescale 1ns/1ps

module feq_write_tb;
  import feq_write_check::*;

  localparam int BLOCK_CYCLES = 64;
  localparam int ERROR_DISTANCE = 192;
  localparam int ACK_LIMIT_CFG = 40;
  localparam bit [11:0] A_CONTROL = 12'h001;
  localparam bit [11:0] A_MU = 12'h002;
  localparam bit [11:0] A_SLICE = 12'h003;
  localparam bit [11:0] A_TAP = 12'h200;

  // PORTS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic fft_valid = 1'b0;
  logic fft_start = 1'b0;
  logic [19:0] fft_x_i = '0;
  logic [19:0] fft_x_q = '0;
  logic [19:0] fft_y_i = '0;
  logic [19:0] fft_y_q = '0;
  logic ifft_valid;
  logic [19:0] ifft_x_i;
  logic [19:0] ifft_x_q;
  logic [19:0] ifft_y_i;
  logic [19:0] ifft_y_q;
  logic err_valid = 1'b0;
  logic err_start = 1'b0;
  logic [15:0] err_x_i = '0;
  logic [15:0] err_x_q = '0;
  logic [15:0] err_y_i = '0;
  logic [15:0] err_y_q = '0;
  logic slope_valid = 1'b0;
  logic [15:0] slope_value = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  feq dut (
    .fft_valid   (fft_valid),
    .fft_start   (fft_start),
    .fft_x_i     (fft_x_i),
    .fft_x_q     (fft_x_q),
    .fft_y_i     (fft_y_i),
    .fft_y_q     (fft_y_q),
    .ifft_valid  (ifft_valid),
    .ifft_x_i    (ifft_x_i),
    .ifft_x_q    (ifft_x_q),
    .ifft_y_i    (ifft_y_i),
    .ifft_y_q    (ifft_y_q),
    .err_valid   (err_valid),
    .err_start   (err_start),
    .err_x_i     (err_x_i),
    .err_x_q     (err_x_q),
    .err_y_i     (err_y_i),
    .err_y_q     (err_y_q),
    .slope_valid (slope_valid),
    .slope_value (slope_value),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n)
  );

  string test_name = "phases";
  int seed = 1;
  real period_ns = 0.678;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %.3f ns, cycle %0d: %s", $realtime, cycle, what);
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  initial bench_owned = 1'b1;

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Register-port edges sit on even picoseconds and the core's rising edges on odd ones.
  initial begin
    #1.2;
    forever begin
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
      #2.5;
    end
  end

  always @(posedge core_clk) cycle++;

  // PLAN
  // Framing bits of future core cycles, {fft_valid, fft_start, err_valid, err_start}.
  bit [3:0] plan [longint];

  function automatic void put_bins(longint c0, int cycles);
    for (longint c = c0; c < c0 + cycles; c++) begin
      bit [3:0] bits = plan.exists(c) ? plan[c] : 4'b0000;
      bits[3] = 1'b1;
      bits[2] = c == c0;
      plan[c] = bits;
    end
  endfunction

  function automatic void put_errors(longint c0, int cycles);
    for (longint c = c0; c < c0 + cycles; c++) begin
      bit [3:0] bits = plan.exists(c) ? plan[c] : 4'b0000;
      bits[1] = 1'b1;
      bits[0] = c == c0;
      plan[c] = bits;
    end
  endfunction

  function automatic longint put_blocks(longint c0, int count, ref longint starts [$]);
    longint c = c0;
    for (int b = 0; b < count; b++) begin
      put_bins(c, BLOCK_CYCLES);
      starts.push_back(c);
      c += BLOCK_CYCLES;
    end
    return c;
  endfunction

  // DRIVER
  always @(negedge core_clk) begin
    bit [3:0] bits;
    bits = plan.exists(cycle) ? plan[cycle] : 4'b0000;
    if (plan.exists(cycle)) plan.delete(cycle);
    fft_valid <= bits[3];
    fft_start <= bits[2];
    err_valid <= bits[1];
    err_start <= bits[0];
    fft_x_i <= 20'($urandom);
    fft_x_q <= 20'($urandom);
    fft_y_i <= 20'($urandom);
    fft_y_q <= 20'($urandom);
    err_x_i <= 16'($urandom);
    err_x_q <= 16'($urandom);
    err_y_i <= 16'($urandom);
    err_y_q <= 16'($urandom);
    slope_valid <= $urandom % 97 == 0;
    slope_value <= 16'($urandom);
  end

  // HOST
  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACK_LIMIT_CFG) begin
        fail($sformatf("no reg_ack for the write of 0x%03h", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACK_LIMIT_CFG) begin
        fail("reg_ack did not fall");
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  // Near unity on the diagonal taps (0 Hxx, 3 Hyy), small elsewhere.
  function automatic bit [31:0] tap_value(int t);
    bit [15:0] real_part = 16'(pick(-2048, 2048));
    bit [15:0] imag_part = 16'(pick(-2048, 2048));
    if (t == 0 || t == 3) real_part = 16'(16'h4000 + real_part);
    return {real_part, imag_part};
  endfunction

  bit host_stop = 1'b0;
  bit host_running = 1'b0;

  task automatic host_tap_writes(int gap_lo, int gap_hi);
    while (!host_stop) begin
      for (int wait_cycles = pick(gap_lo, gap_hi); wait_cycles > 0 && !host_stop; wait_cycles--) @(negedge core_clk);
      if (!host_stop) begin
        int tap = pick(0, 511);
        reg_write(A_TAP + 12'(tap), tap_value(tap % 4));
      end
    end
    host_running = 1'b0;
  endtask

  task automatic start_host(int gap_lo, int gap_hi);
    host_stop = 1'b0;
    host_running = 1'b1;
    fork
      host_tap_writes(gap_lo, gap_hi);
    join_none
  endtask

  // RESETS
  task automatic cfg_reset_pulse(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic configure();
    reg_write(A_SLICE, 32'(pick(0, 63)));
    reg_write(A_MU, 32'(pick(4, 9)));
    reg_write(A_CONTROL, 32'h1);
  endtask

  // The first core reset falls at a falling edge, before any enable is known.
  task automatic power_up();
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (12) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      cfg_reset_pulse(5);
    join
    repeat (4) @(negedge core_clk);
  endtask

  task automatic wait_cycle(longint c);
    while (cycle < c) @(negedge core_clk);
  endtask

  // A point of the core_clk cycle at least 5 ps from either edge.
  function automatic real cycle_phase_ns();
    int period_ps = int'(period_ns * 1000.0);
    int phase_ps = pick(5, period_ps - 15);
    if (phase_ps > period_ps / 2 - 5) phase_ps += 10;
    return phase_ps / 1000.0;
  endfunction

  int phase_resets = 0;
  int write_resets = 0;                  // falls while tap and delay writes were enabled
  int low_phase_resets = 0;              // falls in the low half of the cycle, with the gate latches open
  int host_resets = 0;                   // falls in the cycle of a host tap write

  // Falls at the given time after a core_clk edge and rises off an edge after 9 to 12 edges, so
  // it is longer than the minimum of eight cycles.
  task automatic core_reset_at(real phase);
    #(phase);
    if (tap_writes_high > 0 && delay_writes_high > 0) write_resets++;
    if (phase > period_ns / 2.0) low_phase_resets++;
    phase_resets++;
    core_rst_n = 1'b0;
    host_stop = 1'b1;
    plan.delete();
    repeat (pick(9, 12)) @(posedge core_clk);
    #(cycle_phase_ns());
    core_rst_n = 1'b1;
  endtask

  // TESTS
  // Core resets that fall and rise at random points of the core_clk cycle, while every tap unit
  // writes its macro and the delay buffer takes bins, with host tap writes among the updates.
  // Blocks restart at the fourth edge after each release and run back to back through the
  // register writes that set adapt_en again. Their error blocks are matched from the first one
  // that starts after those writes. The taps are not loaded first, because no check reads them.
  localparam int PHASE_RESETS = 36;
  localparam int PHASE_FLOOR = 30;
  localparam int RESTART_BLOCKS = 8;     // enough to cover the register writes after a reset

  task automatic test_phases();
    longint c;
    longint starts [$];
    for (int round = 0; round <= PHASE_RESETS; round++) begin
      longint first_error = -1;
      starts.delete();

      // RESTART
      c = put_blocks(cycle + 3, RESTART_BLOCKS, starts);
      if (round > 0) wait (!host_running);
      configure();
      if (c < cycle + 3) c = cycle + 3;
      c = put_blocks(c, pick(4, 6), starts);
      foreach (starts[i]) begin
        if (starts[i] + ERROR_DISTANCE >= cycle + 2) begin
          put_errors(starts[i] + ERROR_DISTANCE, BLOCK_CYCLES);
          if (first_error < 0) first_error = starts[i] + ERROR_DISTANCE;
        end
      end
      start_host(10, 80);

      // RESET
      if (round < PHASE_RESETS) begin
        wait_cycle(first_error + pick(12, int'(c - first_error) - 8));
        @(posedge core_clk);
        core_reset_at(cycle_phase_ns());
      end else begin
        wait_cycle(c + ERROR_DISTANCE + 80);
        host_stop = 1'b1;
        wait (!host_running);
      end
    end
    $display("FIGURE write2_phase_resets %0d", phase_resets);
    $display("FIGURE write2_write_resets %0d", write_resets);
    $display("FIGURE write2_low_phase_resets %0d", low_phase_resets);
    if (write_resets < PHASE_FLOOR)
      fail($sformatf("%0d of %0d core resets fell while tap and delay-buffer writes were enabled, at least %0d must",
                     write_resets, phase_resets, PHASE_FLOOR));
  endtask

  // Core resets that fall inside the cycle of a host tap write, while the delay buffer takes bins.
  // No error block is sent, so every tap write is the host's, and its enable is up at the edge at
  // which the core enters reset.
  localparam int HOST_RESETS = 24;
  localparam int HOST_WAIT_CYCLES = 2000;

  task automatic test_host();
    longint starts [$];
    for (int round = 0; round < HOST_RESETS; round++) begin
      longint c;
      longint limit;
      starts.delete();
      c = put_blocks(cycle + 3, 6, starts);
      wait (!host_running);
      start_host(4, 40);

      limit = cycle + HOST_WAIT_CYCLES;
      do begin
        @(posedge core_clk);
        #0.001;
      end while (!(tap_writes_high > 0 && delay_writes_high > 0) && cycle < limit && cycle < c - 4);
      if (tap_writes_high > 0 && delay_writes_high > 0) begin
        host_resets++;
        core_reset_at(cycle_phase_ns() - 0.001);
      end else begin
        host_stop = 1'b1;
        wait_cycle(c + 8);
      end
    end
    host_stop = 1'b1;
    wait (!host_running);
    repeat (40) @(negedge core_clk);
    $display("FIGURE write2_phase_resets %0d", phase_resets);
    $display("FIGURE write2_host_resets %0d", host_resets);
    $display("FIGURE write2_write_resets %0d", write_resets);
    $display("FIGURE write2_low_phase_resets %0d", low_phase_resets);
    if (host_resets < HOST_RESETS)
      fail($sformatf("%0d of %0d core resets fell in the cycle of a host tap write", host_resets, HOST_RESETS));
  endtask

  // VERDICT
  task automatic finish_run();
    string fault = binding_fault();
    if (fault != "") fail(fault);
    if (first_edge_writes == 0) fail("no macro was written at the edge at which the core enters reset");
    $display("write checks on %s", bound_counts());
    $display("%0d core cycles, %0d core resets", cycle, core_resets);
    $display("FIGURE write2_macro_writes %0d", macro_writes);
    $display("FIGURE write2_first_edge_writes %0d", first_edge_writes);
    $display("FIGURE write2_checked_edges %0d", checked_edges);
    $display("FIGURE write2_enable_changes %0d", enable_changes);
    if (errors == 0 && failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d bench errors, %0d checker errors", errors, failures);
      $error("%0d failures", errors + failures);
    end
    $finish;
  endtask

  localparam real WATCHDOG_NS = 120000.0;

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish within %.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    $display("run %s seed %0d period %.3f ns", test_name, seed, period_ns);
`ifndef FEQ_EDGE_ENABLES
    fail("the write bench holds the edge checks, which need FEQ_EDGE_ENABLES");
    finish_run();
`endif
    power_up();
    case (test_name)
      "phases": test_phases();
      "host": test_host();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge core_clk);
    finish_run();
  end

endmodule
