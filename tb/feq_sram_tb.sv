`timescale 1ns/1ps

module feq_sram_tb;
  import feq_sram_check::*;

  localparam int BLOCK_CYCLES = 64;
  localparam int ERROR_DISTANCE = 192;
  localparam int ACK_LIMIT_CFG = 40;
  localparam real WATCHDOG_NS = 60000.0;
  localparam bit [11:0] A_CONTROL = 12'h001;
  localparam bit [11:0] A_MU = 12'h002;
  localparam bit [11:0] A_SLICE = 12'h003;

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

  string test_name = "gaps";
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

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Register-port edges sit off the core's rising edges.
  initial begin
    #1.2;
    forever begin
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
      #2.5;
    end
  end

  // PLAN
  // Framing bits of future core cycles, {fft_valid, fft_start, err_valid, err_start}.
  bit [3:0] plan [longint];

  function automatic void put_bins(longint c0, int cycles, bit with_start);
    for (longint c = c0; c < c0 + cycles; c++) begin
      bit [3:0] bits = plan.exists(c) ? plan[c] : 4'b0000;
      bits[3] = 1'b1;
      bits[2] = with_start && c == c0;
      plan[c] = bits;
    end
  endfunction

  function automatic void put_gap(longint c0, int cycles);
    for (longint c = c0; c < c0 + cycles; c++) begin
      bit [3:0] bits = plan.exists(c) ? plan[c] : 4'b0000;
      bits[3:2] = 2'b00;
      plan[c] = bits;
    end
  endfunction

  function automatic void put_errors(longint c0, int cycles, bit with_start);
    for (longint c = c0; c < c0 + cycles; c++) begin
      bit [3:0] bits = plan.exists(c) ? plan[c] : 4'b0000;
      bits[1] = 1'b1;
      bits[0] = with_start && c == c0;
      plan[c] = bits;
    end
  endfunction

  function automatic void put_error_gap(longint c0, int cycles);
    for (longint c = c0; c < c0 + cycles; c++) begin
      bit [3:0] bits = plan.exists(c) ? plan[c] : 4'b0000;
      bits[1:0] = 2'b00;
      plan[c] = bits;
    end
  endfunction

  function automatic void clear_plan();
    plan.delete();
  endfunction

  // DRIVER
  // Idle cycles carry a start now and then, which the design must ignore without its valid.
  always @(negedge core_clk) begin
    bit [3:0] bits;
    bits = plan.exists(cycle) ? plan[cycle] : 4'b0000;
    if (plan.exists(cycle)) plan.delete(cycle);
    fft_valid <= bits[3];
    fft_start <= bits[2] | (!bits[3] && $urandom % 8 == 0);
    err_valid <= bits[1];
    err_start <= bits[0] | (!bits[1] && $urandom % 8 == 0);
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

  // OUTPUT COUNT
  // Every bin taken goes out, those of cut blocks too, as long as no core reset drops some.
  bit [1:0] reset_stage = 2'b11;
  bit counting = 1'b1;
  bit block_open = 1'b0;
  int block_bins = 0;
  longint accepted = 0;
  longint outputs = 0;
  longint cuts = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) reset_stage <= 2'b11;
    else reset_stage <= {reset_stage[0], 1'b0};
  end

  always @(posedge core_clk) begin
    if (ifft_valid === 1'b1) outputs++;
    if (reset_stage[1]) begin
      block_open = 1'b0;
    end else if (fft_valid && fft_start) begin
      if (block_open) cuts++;
      block_open = 1'b1;
      block_bins = 1;
      accepted++;
    end else if (fft_valid && block_open) begin
      block_bins++;
      accepted++;
      if (block_bins == BLOCK_CYCLES) block_open = 1'b0;
    end else if (!fft_valid && block_open) begin
      cuts++;
      block_open = 1'b0;
    end
    cycle++;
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

  // RESETS
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    adapt_on = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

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
    // Rotation stays off, so that each bin reaches the delay buffer as it was on the port.
    reg_write(A_CONTROL, 32'h1);
    adapt_on = 1'b1;
  endtask

  task automatic power_up();
    reads_known = 1'b1;
    data_known = 1'b1;
    fork
      core_reset_pulse(12);
      cfg_reset_pulse(5);
    join
    repeat (4) @(negedge core_clk);
    configure();
  endtask

  task automatic wait_cycle(longint c);
    while (cycle < c) @(negedge core_clk);
  endtask

  // TRAFFIC
  // Complete blocks from c0 with the given gaps after each, every one with an error block 192
  // cycles after its start. Error blocks are full, closed early, or cut by an unmatched start.
  function automatic longint blocks_with_errors(longint c0, int count, int gap_lo, int gap_hi, int odd_share,
                                                int early_share, int unmatched_share);
    longint c = c0;
    for (int b = 0; b < count; b++) begin
      int gap;
      int kind = pick(0, 99);
      put_bins(c, BLOCK_CYCLES, 1'b1);
      if (kind < early_share) begin
        int length = pick(1, BLOCK_CYCLES - 1);
        put_errors(c + ERROR_DISTANCE, length, 1'b1);
        put_error_gap(c + ERROR_DISTANCE + length, 1);
      end else if (kind < early_share + unmatched_share) begin
        int length = pick(1, BLOCK_CYCLES - 2);
        put_errors(c + ERROR_DISTANCE, BLOCK_CYCLES, 1'b1);
        put_errors(c + ERROR_DISTANCE + length, 1, 1'b1);
      end else begin
        put_errors(c + ERROR_DISTANCE, BLOCK_CYCLES, 1'b1);
      end
      gap = pick(gap_lo, gap_hi);
      if (pick(0, 99) < odd_share) gap = gap | 1;
      else gap = gap & ~1;
      put_gap(c + BLOCK_CYCLES, gap);
      c += BLOCK_CYCLES + gap;
    end
    return c;
  endfunction

  // Cut blocks from c0 until c1: one-bin blocks in every cycle, or runs of blocks of random odd
  // lengths cut by the next start, with no gap between them.
  function automatic longint cut_run(longint c0, longint c1, bit one_bin, bit any_length);
    longint c = c0;
    while (c < c1) begin
      int length = one_bin ? 1 : (any_length ? pick(1, 40) : 2 * pick(0, 20) + 1);
      if (c + length > c1) length = int'(c1 - c);
      put_bins(c, length, 1'b1);
      c += length;
    end
    return c;
  endfunction

  function automatic void unmatched_errors(longint c0, int count);
    for (int i = 0; i < count; i++) put_errors(c0 + pick(0, 4000), pick(1, BLOCK_CYCLES), 1'b1);
  endfunction

  // TESTS
  // Odd and even gaps between complete blocks, so that the write and read phases meet.
  task automatic test_gaps();
    longint c0 = cycle + 10;
    longint c = blocks_with_errors(c0, 48, 0, 7, 50, 10, 10);
    wait_cycle(c + ERROR_DISTANCE + 80);
  endtask

  // One-bin blocks in every cycle and runs of odd cuts without a gap, each during the matched
  // error blocks of three earlier complete blocks, then complete blocks in the reused slots.
  task automatic test_cuts();
    longint c = cycle + 10;
    for (int round = 0; round < 6; round++) begin
      longint reads_start;
      c = blocks_with_errors(c, 3, 0, 0, 0, 0, 0);
      reads_start = c - 3 * BLOCK_CYCLES + ERROR_DISTANCE;
      c = reads_start + pick(0, 3);
      case (round % 3)
        0: c = cut_run(c, reads_start + 3 * BLOCK_CYCLES, 1'b1, 1'b0);
        1: c = cut_run(c, reads_start + 3 * BLOCK_CYCLES, 1'b0, 1'b0);
        default: begin
          c = cut_run(c, reads_start + BLOCK_CYCLES + pick(0, 20), 1'b1, 1'b0);
          c = cut_run(c, reads_start + 3 * BLOCK_CYCLES, 1'b0, 1'b1);
        end
      endcase
      put_gap(c, round % 2);
      c += round % 2;
    end
    c = blocks_with_errors(c, 4, 0, 3, 50, 0, 0);
    wait_cycle(c + ERROR_DISTANCE + 80);
  endtask

  // Unmatched error blocks, error blocks closed early by err_valid or by a new start, and blocks
  // cut by fft_valid falling.
  task automatic test_errors();
    longint c0 = cycle + 10;
    longint c = blocks_with_errors(c0, 40, 0, 5, 50, 35, 35);
    unmatched_errors(c0, 30);
    for (int i = 0; i < 12; i++) begin
      longint at = c0 + pick(0, int'(c - c0));
      put_gap(at, 1);
    end
    wait_cycle(c + ERROR_DISTANCE + 80);
  endtask

  // Core and register-port resets while a write waits. An odd gap puts the writes in the read
  // phase, so that each waits an edge, and the reset comes inside those matched reads.
  task automatic test_resets();
    for (int round = 0; round < 8; round++) begin
      longint c0 = cycle + 10;
      longint c = blocks_with_errors(c0, 4, 1, 1, 100, 0, 0);
      longint reset_at = c0 + 3 * (BLOCK_CYCLES + 1) + pick(10, 60);
      if (round % 2) begin
        wait_cycle(reset_at);
        cfg_reset_pulse(pick(1, 4));
        repeat (8) @(negedge cfg_clk);
        reg_write(A_MU, 32'(pick(4, 9)));
        wait_cycle(c + ERROR_DISTANCE + 20);
      end else begin
        counting = 1'b0;
        wait_cycle(reset_at);
        core_reset_pulse(pick(1, 6));
        clear_plan();
        repeat (8) @(negedge core_clk);
        configure();
      end
    end
    if (waiting_resets == 0) fail("no core reset came with a write waiting");
    if (waiting_cfg_resets == 0) fail("no register-port reset came with a write waiting");
  endtask

  // All of the above at random.
  task automatic test_mixed();
    longint c = cycle + 10;
    for (int round = 0; round < 10; round++) begin
      case (pick(0, 2))
        0: c = blocks_with_errors(c, pick(2, 6), 0, 9, 50, 20, 20);
        1: begin
          c = blocks_with_errors(c, 3, 0, 2, 30, 10, 10);
          c = cut_run(c, c + pick(20, 200), pick(0, 1), 1'b1);
        end
        default: begin
          c = cut_run(c, c + pick(5, 60), 1'b0, 1'b1);
          put_gap(c, pick(1, 9));
          c += 10;
        end
      endcase
    end
    c = blocks_with_errors(c, 4, 0, 1, 50, 0, 0);
    wait_cycle(c + ERROR_DISTANCE + 80);
  endtask

`ifdef FEQ_EDGE_ENABLES
  // Core resets that fall and rise at random points of the core_clk cycle, while every tap unit
  // writes its macro and the delay buffer takes bins, with host tap writes among the updates.
  // Blocks restart at the fourth edge after each release and run back to back through the
  // register writes that set adapt_en again. Their error blocks are matched from the first one
  // that starts after those writes. An update whose error bin meets a forward bin of another
  // index is dropped, so the blocks must not slip against their error blocks.
  localparam int PHASE_RESETS = 36;
  localparam int PHASE_FLOOR = 30;       // resets that must fall while tap and delay writes are enabled
  localparam int RESTART_BLOCKS = 8;     // enough to cover the register writes after a reset
  localparam bit [11:0] A_TAP = 12'h200;
  localparam real PHASES_WATCHDOG_NS = 150000.0;

  int phase_resets = 0;
  int write_resets = 0;
  int low_phase_resets = 0;              // falls in the low half of the cycle, with the gate latches open
  bit host_stop = 1'b0;
  bit host_running = 1'b0;

  // Near unity on the diagonal taps (0 Hxx, 3 Hyy), small elsewhere.
  function automatic bit [31:0] tap_value(int t);
    bit [15:0] real_part = 16'(pick(-2048, 2048));
    bit [15:0] imag_part = 16'(pick(-2048, 2048));
    if (t == 0 || t == 3) real_part = 16'(16'h4000 + real_part);
    return {real_part, imag_part};
  endfunction

  task automatic load_taps();
    for (int bin = 0; bin < 128; bin++)
      for (int t = 0; t < 4; t++) reg_write(A_TAP + 12'(4 * bin + t), tap_value(t));
  endtask

  task automatic host_tap_writes();
    while (!host_stop) begin
      for (int wait_cycles = pick(10, 80); wait_cycles > 0 && !host_stop; wait_cycles--) @(negedge core_clk);
      if (!host_stop) begin
        int tap = pick(0, 511);
        reg_write(A_TAP + 12'(tap), tap_value(tap % 4));
      end
    end
    host_running = 1'b0;
  endtask

  // A point of the core_clk cycle at least 5 ps from either edge.
  function automatic real cycle_phase_ns();
    int period_ps = int'(period_ns * 1000.0);
    int phase_ps = pick(5, period_ps - 15);
    if (phase_ps > period_ps / 2 - 5) phase_ps += 10;
    return phase_ps / 1000.0;
  endfunction

  // Falls and rises off the edges and spans at least nine core_clk edges, so it is longer than
  // the minimum of eight cycles. A tap write cut by the fall completes after the release.
  task automatic core_reset_off_edge();
    real phase;
    @(posedge core_clk);
    phase = cycle_phase_ns();
    #(phase);
    if (tap_writes_high > 0 && delay_writes_high > 0) write_resets++;
    if (phase > period_ns / 2.0) low_phase_resets++;
    phase_resets++;
    core_rst_n = 1'b0;
    adapt_on = 1'b0;
    host_stop = 1'b1;
    clear_plan();
    repeat (pick(9, 12)) @(posedge core_clk);
    #(cycle_phase_ns());
    core_rst_n = 1'b1;
  endtask

  function automatic longint put_blocks(longint c0, int count, ref longint starts [$]);
    longint c = c0;
    for (int b = 0; b < count; b++) begin
      put_bins(c, BLOCK_CYCLES, 1'b1);
      starts.push_back(c);
      c += BLOCK_CYCLES;
    end
    return c;
  endfunction

  task automatic test_phases();
    longint c;
    longint starts [$];
    counting = 1'b0;
    load_taps();
    for (int round = 0; round <= PHASE_RESETS; round++) begin
      longint first_error = -1;
      starts.delete();

      // RESTART
      c = put_blocks(cycle + 3, RESTART_BLOCKS, starts);
      if (round > 0) begin
        wait (!host_running);
        configure();
        if (c < cycle + 3) c = cycle + 3;
      end
      c = put_blocks(c, pick(4, 6), starts);
      foreach (starts[i]) begin
        if (starts[i] + ERROR_DISTANCE >= cycle + 2) begin
          put_errors(starts[i] + ERROR_DISTANCE, BLOCK_CYCLES, 1'b1);
          if (first_error < 0) first_error = starts[i] + ERROR_DISTANCE;
        end
      end
      host_stop = 1'b0;
      host_running = 1'b1;
      fork
        host_tap_writes();
      join_none

      // RESET
      if (round < PHASE_RESETS) begin
        wait_cycle(first_error + pick(12, int'(c - first_error) - 8));
        core_reset_off_edge();
      end else begin
        wait_cycle(c + ERROR_DISTANCE + 80);
        host_stop = 1'b1;
        wait (!host_running);
      end
    end
    $display("FIGURE sram_phase_resets %0d", phase_resets);
    $display("FIGURE sram_write_resets %0d", write_resets);
    $display("FIGURE sram_low_phase_resets %0d", low_phase_resets);
    if (write_resets < PHASE_FLOOR)
      fail($sformatf("%0d of %0d core resets fell while tap and delay-buffer writes were enabled, at least %0d must",
                     write_resets, phase_resets, PHASE_FLOOR));
  endtask
`endif

  // VERDICT
  task automatic finish_run();
    if (counting && outputs != accepted)
      fail($sformatf("%0d output cycles, %0d bins taken", outputs, accepted));
    if (probes != 4) fail($sformatf("queue checks bound into %0d delay-buffer macros, expected 4", probes));
    if (macros != 8) fail($sformatf("write checks bound into %0d macros, expected 8", macros));
`ifdef FEQ_EDGE_ENABLES
    if (edge_enables != 16) fail($sformatf("edge checks on %0d write enables, expected 16", edge_enables));
`endif
    $display("%0d core cycles, %0d bins taken, %0d cuts, %0d matched reads a lane", cycle, accepted, cuts, reads);
    $display("FIGURE sram_queue_depth %0d", deepest);
    $display("FIGURE sram_waiting_resets %0d", waiting_resets);
    $display("FIGURE sram_waiting_cfg_resets %0d", waiting_cfg_resets);
    $display("FIGURE sram_squashed_writes %0d", squashed);
`ifdef FEQ_EDGE_ENABLES
    $display("FIGURE sram_first_edge_writes %0d", first_edge_writes);
`endif
    if (errors == 0 && failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d bench errors, %0d checker errors", errors, failures);
      $error("%0d failures", errors + failures);
    end
    $finish;
  endtask

  initial begin
    real watchdog_ns = WATCHDOG_NS;
`ifdef FEQ_EDGE_ENABLES
    if ($test$plusargs("test=phases")) watchdog_ns = PHASES_WATCHDOG_NS;
`endif
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    $display("run %s seed %0d", test_name, seed);
    power_up();
    case (test_name)
      "gaps": test_gaps();
      "cuts": test_cuts();
      "errors": test_errors();
      "resets": test_resets();
      "mixed": test_mixed();
`ifdef FEQ_EDGE_ENABLES
      "phases": test_phases();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge core_clk);
    finish_run();
  end

endmodule
