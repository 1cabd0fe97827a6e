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

  // VERDICT
  task automatic finish_run();
    if (counting && outputs != accepted)
      fail($sformatf("%0d output cycles, %0d bins taken", outputs, accepted));
    if (probes != 4) fail($sformatf("queue checks bound into %0d delay-buffer macros, expected 4", probes));
    if (macros != 8) fail($sformatf("write checks bound into %0d macros, expected 8", macros));
    $display("%0d core cycles, %0d bins taken, %0d cuts, %0d matched reads a lane", cycle, accepted, cuts, reads);
    $display("FIGURE sram_queue_depth %0d", deepest);
    $display("FIGURE sram_waiting_resets %0d", waiting_resets);
    $display("FIGURE sram_waiting_cfg_resets %0d", waiting_cfg_resets);
    $display("FIGURE sram_squashed_writes %0d", squashed);
    if (errors == 0 && failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d bench errors, %0d checker errors", errors, failures);
      $error("%0d failures", errors + failures);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish within %.0f ns", test_name, WATCHDOG_NS));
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge core_clk);
    finish_run();
  end

endmodule
