`timescale 1ns/1ps

module feq_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.678;
  localparam realtime CFG_PERIOD = 5.0;
  parameter int CORE_RESET_CYCLES = 8;     // the specification's minimum lengths
  parameter int CFG_RESET_CYCLES = 4;
  localparam int UNRESET_CYCLES = 20;      // core_clk cycles run from X before the resets
  localparam int BLOCK_CYCLES = 64;
  localparam int ERROR_DISTANCE = 192;
  localparam int STREAM_BLOCKS = 5;
  localparam int TRAFFIC_CYCLES = 700;
  localparam int READ_CYCLE = 380;         // traffic cycle at which the register read starts
  localparam int ACK_TIMEOUT_CFG = 64;

  // PORTS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic        fft_start = 1'b0;
  logic [19:0] fft_x_i = '0;
  logic [19:0] fft_x_q = '0;
  logic [19:0] fft_y_i = '0;
  logic [19:0] fft_y_q = '0;
  logic        ifft_valid;
  logic [19:0] ifft_x_i;
  logic [19:0] ifft_x_q;
  logic [19:0] ifft_y_i;
  logic [19:0] ifft_y_q;
  logic        err_valid = 1'b0;
  logic        err_start = 1'b0;
  logic [15:0] err_x_i = '0;
  logic [15:0] err_x_q = '0;
  logic [15:0] err_y_i = '0;
  logic [15:0] err_y_q = '0;
  logic        slope_valid = 1'b0;
  logic [15:0] slope_value = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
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

  // CLOCKS
  // cfg_clk is offset by a fraction of a core period so that no edges of the two coincide.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // STATE
  int  core_cycle = 0;          // core_clk cycles since the core reset ended
  bit  core_checking = 1'b0;
  bit  cfg_checking = 1'b0;
  bit  traffic = 1'b0;
  int  traffic_cycle = 0;
  int  core_checked = 0;
  int  cfg_checked = 0;
  int  failures = 0;
  bit  started_unknown = 1'b0;
  int  valid_cycles = 0;

  // STIMULUS
  // Every input carries a known value from the first edge on. Data are random in every cycle,
  // valid only while traffic runs.
  always @(negedge core_clk) begin
    fft_x_i <= 20'($urandom);
    fft_x_q <= 20'($urandom);
    fft_y_i <= 20'($urandom);
    fft_y_q <= 20'($urandom);
    err_x_i <= 16'($urandom);
    err_x_q <= 16'($urandom);
    err_y_i <= 16'($urandom);
    err_y_q <= 16'($urandom);
    slope_value <= 16'($urandom);
    scan_in <= 16'($urandom);
    if (!traffic) begin
      fft_valid <= 1'b0;
      fft_start <= 1'b0;
      err_valid <= 1'b0;
      err_start <= 1'b0;
      slope_valid <= 1'b0;
    end else if (traffic_cycle < STREAM_BLOCKS * BLOCK_CYCLES) begin
      fft_valid <= 1'b1;
      fft_start <= (traffic_cycle % BLOCK_CYCLES == 0);
      err_valid <= (traffic_cycle >= ERROR_DISTANCE);
      err_start <= (traffic_cycle >= ERROR_DISTANCE) && (traffic_cycle % BLOCK_CYCLES == 0);
      slope_valid <= (traffic_cycle % BLOCK_CYCLES == 17);
    end else begin
      fft_valid <= ($urandom % 4 != 0);
      fft_start <= ($urandom % 24 == 0);
      err_valid <= ($urandom % 2 == 0);
      err_start <= ($urandom % 24 == 0);
      slope_valid <= ($urandom % 16 == 0);
    end
    if (traffic) traffic_cycle <= traffic_cycle + 1;
  end

  // CHECKS
  // The check means little unless the core starts from X, so the first cycle must show it.
  initial begin
    @(negedge core_clk);
    started_unknown = $isunknown(ifft_valid);
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(ifft_valid)) begin
        failures++;
        $error("ifft_valid is unknown %0d core cycles after the core reset", core_cycle);
      end
      if (ifft_valid === 1'b1) valid_cycles++;
    end
    core_cycle++;
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_checked++;
      if ($isunknown(reg_ack)) begin
        failures++;
        $error("reg_ack is unknown at %t", $realtime);
      end
    end
  end

  // RESETS
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (UNRESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    fork
      begin
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_cycle = 0;
        core_checking = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_checking = 1'b1;
      end
    join
  end

  // REGISTER READ
  // A four-phase read of ID in the middle of the traffic.
  task automatic register_read(input logic [11:0] address);
    int waited;
    @(negedge cfg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CFG) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      failures++;
      $error("no acknowledge within %0d cfg_clk cycles", ACK_TIMEOUT_CFG);
    end else if ($isunknown(reg_rdata)) begin
      failures++;
      $error("read data of 0x%03h unknown at the acknowledge: %b", address, reg_rdata);
    end else begin
      $display("xcheck: register 0x%03h reads 0x%08h", address, reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CFG) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      failures++;
      $error("acknowledge still up %0d cfg_clk cycles after the request fell", ACK_TIMEOUT_CFG);
    end
  endtask

  // RUN
  initial begin
    wait (core_checking && cfg_checking);
    repeat (4) @(negedge core_clk);
    traffic = 1'b1;
    wait (traffic_cycle == READ_CYCLE);
    register_read(12'h000);
    wait (traffic_cycle >= TRAFFIC_CYCLES);
    traffic = 1'b0;
    repeat (20) @(negedge core_clk);
    $display("xcheck: %0d core_clk and %0d cfg_clk cycles checked, ifft_valid high in %0d, %0d failures",
             core_checked, cfg_checked, valid_cycles, failures);
    if (!started_unknown) begin
      $error("ifft_valid was known before any reset, so the core did not start from X");
    end else if (valid_cycles == 0) begin
      $error("no bin came out, so the traffic did not reach the outputs");
    end else if (failures == 0 && core_checked > TRAFFIC_CYCLES && cfg_checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $error("XCHECK FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
