`timescale 1ns/1ps

module feq_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int MAX_LENGTH = 1024;
  localparam int WINDOW = 256;             // shift cycles compared once every chain is full
  localparam int POSITION_BITS = $clog2(MAX_LENGTH);
  localparam int REPORTED = 20;            // misplaced elements named in the log

  // PORTS
  logic        tester_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        ifft_valid;
  logic [19:0] ifft_x_i;
  logic [19:0] ifft_x_q;
  logic [19:0] ifft_y_i;
  logic [19:0] ifft_y_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Both clocks come from the one tester source in shift.
  feq dut (
    .fft_valid   (1'b0),
    .fft_start   (1'b0),
    .fft_x_i     (20'd0),
    .fft_x_q     (20'd0),
    .fft_y_i     (20'd0),
    .fft_y_q     (20'd0),
    .ifft_valid  (ifft_valid),
    .ifft_x_i    (ifft_x_i),
    .ifft_x_q    (ifft_x_q),
    .ifft_y_i    (ifft_y_i),
    .ifft_y_q    (ifft_y_q),
    .err_valid   (1'b0),
    .err_start   (1'b0),
    .err_x_i     (16'd0),
    .err_x_q     (16'd0),
    .err_y_i     (16'd0),
    .err_y_q     (16'd0),
    .slope_valid (1'b0),
    .slope_value (16'd0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .core_clk    (tester_clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (tester_clk),
    .cfg_rst_n   (1'b1)
  );

  always #(SHIFT_PERIOD / 2) tester_clk = ~tester_clk;

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  bit expected_invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value)) begin
        $fatal(1, "scan: plusargs +chain%0d_length and +chain%0d_invert are required", chain, chain);
      end
      expected_invert[chain] = (value != 0);
      if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d is outside 1 to %0d", chain, expected_length[chain], MAX_LENGTH);
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
  end

  // ELEMENTS
  // The include is written from the chain file for each run and reads every flop and latch by
  // its instance name.
  `include "scan_positions.svh"

  int    element_chain [SCAN_ELEMENTS];
  int    element_position [SCAN_ELEMENTS];   // a latch takes the flop ahead of it, -1 for scan_in
  bit    element_latch [SCAN_ELEMENTS];
  string element_name [SCAN_ELEMENTS];

  function automatic void place(int index, int chain, int position, bit latch, string name);
    element_chain[index] = chain;
    element_position[index] = position;
    element_latch[index] = latch;
    element_name[index] = name;
  endfunction

  // Pattern 2b gives each flop bit b of its position at QN, and pattern 2b + 1 its complement.
  function automatic bit position_code(int pattern, int position);
    return position[pattern / 2] ^ pattern[0];
  endfunction

  // SHIFT
  // Bit k goes in before edge k and is sampled out after it, so a chain of n flops gives
  // out[k] = in[k - n + 1], inverted when the chain inverts.
  logic [15:0] shifted_in [$];
  logic [15:0] shifted_out [$];
  int failures = 0;
  int patterns;
  logic [2*POSITION_BITS-1:0] used;        // one bit for each load
  logic [15:0] held_in [2*POSITION_BITS];
  logic [2*POSITION_BITS-1:0] read_back [SCAN_ELEMENTS];
  int misplaced [CHAINS] = '{default: 0};
  int misplaced_total = 0;

  function automatic string element_place(bit latch, int position);
    if (!latch) return $sformatf("at position %0d", position);
    if (position < 0) return "at scan_in";
    return $sformatf("after position %0d", position);
  endfunction

  // A flop whose loads agree in every pair of complements gives its position back.
  function automatic string found_place(bit latch, logic [2*POSITION_BITS-1:0] value, int count);
    int position;
    string loads;
    position = 0;
    loads = "";
    for (int pattern = count - 1; pattern >= 0; pattern--) begin
      loads = {loads, $sformatf("%b", value[pattern])};
    end
    for (int bit_index = 0; bit_index < count / 2; bit_index++) begin
      if ($isunknown(value[2*bit_index +: 2]) || value[2*bit_index] == value[2*bit_index+1]) begin
        return $sformatf("reads %s over the loads, which is no position", loads);
      end
      position[bit_index] = value[2*bit_index];
    end
    return {"sits ", element_place(latch, position)};
  endfunction

  initial begin
    int total;
    place_elements();
    wait (longest > 0);
    total = longest + 8 + WINDOW;
    @(negedge tester_clk);
    scan_en = 1'b1;
    for (int k = 0; k < total; k++) begin
      scan_in = 16'($urandom);
      shifted_in.push_back(scan_in);
      @(negedge tester_clk);
      shifted_out.push_back(scan_out);
    end

    // Every chain is judged by the delay and polarity that explain its whole window.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_length;
      bit found_invert;
      int fits;
      found_length = 0;
      found_invert = 1'b0;
      fits = 0;
      for (int length = 1; length <= longest + 8; length++) begin
        for (int invert = 0; invert < 2; invert++) begin
          bit agree;
          agree = 1'b1;
          for (int k = longest + 8; k < total && agree; k++) begin
            if (shifted_out[k][chain] !== (shifted_in[k - length + 1][chain] ^ invert[0])) agree = 1'b0;
          end
          if (agree) begin
            fits++;
            found_length = length;
            found_invert = invert[0];
          end
        end
      end
      if (fits != 1) begin
        failures++;
        $error("chain %0d: %0d delays fit the pattern, expected exactly one", chain, fits);
      end else if (found_length != expected_length[chain] || found_invert != expected_invert[chain]) begin
        failures++;
        $error("chain %0d: %0d flops %s, the chain file gives %0d %s", chain,
               found_length, found_invert ? "inverting" : "not inverting",
               expected_length[chain], expected_invert[chain] ? "inverting" : "not inverting");
      end else begin
        $display("scan: chain %2d: %0d flops, %s, pattern out as expected", chain, found_length,
                 found_invert ? "inverting" : "not inverting");
      end
    end

    // POSITIONS
    // Each load shifts the longest chain's length, so bit k of the load ends in position
    // longest - 1 - k of every chain. The bit is inverted once for each flop it passes.
    // The flops are read in the low phase, where the lockup latch is open.
    patterns = 2 * ((longest > 1) ? $clog2(longest) : 1);
    used = (1 << patterns) - 1;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int k = 0; k < longest; k++) begin
        int position;
        position = longest - 1 - k;
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = (position < expected_length[chain]) ?
                           !position_code(pattern, position) ^ position[0] : 1'b0;
        end
        @(negedge tester_clk);
      end
      #(SHIFT_PERIOD / 4);
      held_in[pattern] = scan_in;
      for (int index = 0; index < SCAN_ELEMENTS; index++) begin
        read_back[index][pattern] = element_value[index];
      end
    end

    for (int index = 0; index < SCAN_ELEMENTS; index++) begin
      int chain;
      int position;
      logic [2*POSITION_BITS-1:0] expected;
      chain = element_chain[index];
      position = element_position[index];
      expected = '0;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        expected[pattern] = (position < 0) ? held_in[pattern][chain] : position_code(pattern, position);
      end
      if ((read_back[index] & used) !== expected) begin
        misplaced[chain]++;
        if (misplaced_total++ < REPORTED) begin
          $error("chain %0d: %s %s, listed %s, %s", chain, element_latch[index] ? "latch" : "flop",
                 element_name[index], element_place(element_latch[index], position),
                 found_place(element_latch[index], read_back[index], patterns));
        end
      end
    end
    if (misplaced_total > REPORTED) begin
      $error("chain elements out of place: %0d more not named", misplaced_total - REPORTED);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misplaced[chain] == 0) begin
        $display("scan: chain %2d: every element read at its place in %0d loads", chain, patterns);
      end
    end

    if (failures == 0 && misplaced_total == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains of wrong length or polarity, %0d of %0d elements out of place",
             failures, CHAINS, misplaced_total, SCAN_ELEMENTS);
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (MAX_LENGTH + 8 + WINDOW + 2 * POSITION_BITS * (MAX_LENGTH + 1) + 10));
    $error("SCAN FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
