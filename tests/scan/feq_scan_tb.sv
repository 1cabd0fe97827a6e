`timescale 1ns/1ps

module feq_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int MAX_LENGTH = 1024;
  localparam int WINDOW = 256;             // shift cycles compared once every chain is full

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

  // SHIFT
  // Bit k goes in before edge k and is sampled out after it, so a chain of n flops gives
  // out[k] = in[k - n + 1], inverted when the chain inverts.
  logic [15:0] shifted_in [$];
  logic [15:0] shifted_out [$];
  int failures = 0;

  initial begin
    int total;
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

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (MAX_LENGTH + 8 + WINDOW + 10));
    $error("SCAN FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
