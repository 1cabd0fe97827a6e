`timescale 1ns/1ps

package feq_write_check;
  localparam int DELAY_WRITE_EDGES = 4;  // F0 to F3, so a bin taken after a reset writes at the fifth edge
  localparam int TAP_WRITE_EDGES = 7;    // U0 to U6
  localparam int TAP_MACROS = 4;
  localparam int DELAY_MACROS = 4;

  bit core_armed = 1'b0;                 // set by the first reset, as the state before it is unknown
  bit cfg_armed = 1'b0;
  bit [1:0] core_stage;
  bit [1:0] cfg_stage;
  int core_released = 0;                 // core_clk edges since the edge that released the core reset
  int core_reset_edges = 0;              // core_clk edges so far at which the core was in reset
  int core_resets = 0;

  int core_gates = 0;
  int cfg_gates = 0;
  int exempt_gates = 0;
  int tap_macros = 0;
  int delay_macros = 0;

  int failures = 0;
  int first_edge_writes = 0;             // macro writes at the edge at which the core enters reset
  int macro_writes = 0;

  // The write bench sets this at time 0 and judges the bound counts itself. Under another bench,
  // +write_checks asks the checkers to do it.
  bit bench_owned = 1'b0;

`ifdef FEQ_EDGE_ENABLES
  // WRITE ENABLE EDGES
  bit      edge_armed = 1'b0;            // from the first core_clk edge of the first reset, once the enables are known
  bit      scan_active = 1'b0;
  realtime core_edge_time = -1.0;        // time of the last core_clk rising edge
  int      edge_enables = 0;
`endif
  longint  checked_edges = 0;            // core_clk edges since the edge check was armed
  longint  enable_changes = 0;           // changes of the checked enables seen while armed
  int      tap_writes_high = 0;          // tap macros whose write enable is high now
  int      delay_writes_high = 0;        // delay-buffer macros whose write enable is high now

  function automatic void fail(string what);
    failures++;
    $error("%s", what);
  endfunction

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string bound_path(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic string bound_counts();
    string counts;
    counts = $sformatf("%0d core and %0d register port clock gates, %0d memory gates exempt, %0d tap and %0d delay-buffer macros",
                       core_gates, cfg_gates, exempt_gates, tap_macros, delay_macros);
`ifdef FEQ_EDGE_ENABLES
    counts = $sformatf("%s, %0d write enables held to core_clk edges", counts, edge_enables);
`endif
    return counts;
  endfunction

  // Gives an empty string when every checker is bound where it must be.
  function automatic string binding_fault();
    if (tap_macros != TAP_MACROS || delay_macros != DELAY_MACROS)
      return $sformatf("write checks bound into %0d tap and %0d delay-buffer macros, expected %0d and %0d",
                       tap_macros, delay_macros, TAP_MACROS, DELAY_MACROS);
    if (core_gates == 0 || exempt_gates < 2 * (TAP_MACROS + DELAY_MACROS))
      return $sformatf("gate checks bound into %0d core clock gates and %0d memory gates, expected at least 1 and %0d",
                       core_gates, exempt_gates, 2 * (TAP_MACROS + DELAY_MACROS));
`ifdef FEQ_EDGE_ENABLES
    if (edge_enables != 2 * (TAP_MACROS + DELAY_MACROS))
      return $sformatf("edge checks on %0d write enables, expected %0d", edge_enables, 2 * (TAP_MACROS + DELAY_MACROS));
`endif
    return "";
  endfunction
endpackage

// RESET CHECKS
// A reset reaches every gated flop, and no macro is written after the edge at which the core
// enters reset or before a bin can reach it. The read and write gates of the macros open on their
// access alone, because a reset must leave what the macros hold unchanged.
module feq_write_gate_check (
  input wire clock,
  input wire enable,
  input wire test_enable
);
  import feq_write_check::*;

  string target;
  string domain;
  bit exempt;
  bit cfg_side;
  bit reported = 1'b0;

  initial begin
    target = bound_path($sformatf("%m"));
    exempt = path_has(target, "u_read_gate.") || path_has(target, "u_write_gate.");
    cfg_side = path_has(target, "u_reg_port.");
    domain = cfg_side ? "register port" : "core";
    if (exempt) exempt_gates++;
    else if (cfg_side) cfg_gates++;
    else core_gates++;
  end

  always @(posedge clock) begin
    if (!exempt && !test_enable && !enable && !reported) begin
      if (cfg_side ? cfg_armed && cfg_stage[1] : core_armed && core_stage[1]) begin
        fail($sformatf("clock gate %s is disabled during the %s reset", target, domain));
        reported = 1'b1;
      end
    end
  end
endmodule

// The mended enables come from flops alone, so a write whose enable is up at the edge at which
// the core enters reset lands whole there. Every later edge of the reset must find the enable low.
module feq_write_macro_check #(
  parameter int EDGES = 0,               // edges after a reset before a bin can reach the write
  parameter bit TAP = 1'b0
) (
  input wire clock,
  input wire enable
);
  import feq_write_check::*;

  string target;
  bit reported = 1'b0;

  initial begin
    target = bound_path($sformatf("%m"));
    if (TAP) tap_macros++;
    else delay_macros++;
  end

  always @(posedge clock) begin
    if (enable === 1'b1 && core_armed) begin
      macro_writes++;
      if (core_stage[1]) begin
        if (core_reset_edges == 0) first_edge_writes++;
        else if (!reported) begin
          fail($sformatf("macro %s written during the core reset, at its edge %0d", target, core_reset_edges + 1));
          reported = 1'b1;
        end
      end else if (core_released < EDGES && !reported) begin
        fail($sformatf("macro %s written %0d core_clk edges after the core reset, before any bin can reach it",
                       target, core_released + 1));
        reported = 1'b1;
      end
    end
  end
endmodule

// Each view has the cell modules that its netlist uses, and a bind to an absent one is ignored.
// The 1.525 GHz line builds its gates from the LVT cell, so every threshold is bound.
bind ICGx1_ASAP7_75t_R feq_write_gate_check u_write_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind ICGx1_ASAP7_75t_L feq_write_gate_check u_write_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind ICGx1_ASAP7_75t_SL feq_write_gate_check u_write_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_R feq_write_gate_check u_write_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_L feq_write_gate_check u_write_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_SL feq_write_gate_check u_write_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind fakeregfile_128x64 feq_write_macro_check #(.EDGES(feq_write_check::DELAY_WRITE_EDGES), .TAP(1'b0))
  u_write_reset_check (.clock(wclk), .enable(wen_in));
bind fakeregfile_64x64 feq_write_macro_check #(.EDGES(feq_write_check::TAP_WRITE_EDGES), .TAP(1'b1))
  u_write_reset_check (.clock(wclk), .enable(wen_in));

// SYNCHRONIZED RESETS
// Copies of the two synchronizers, built from the design's own pins.
module feq_write_reset_model (
  input wire core_clk,
  input wire core_rst_n,
  input wire cfg_clk,
  input wire cfg_rst_n
);
  import feq_write_check::*;

  bit announced = 1'b0;
  bit required = 1'b0;
  bit in_reset = 1'b0;

  initial required = $test$plusargs("write_checks");

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stage <= 2'b11;
      core_armed <= 1'b1;
    end else begin
      core_stage <= {core_stage[0], 1'b0};
    end
  end

  always @(posedge core_clk) begin
    if (core_stage[1]) begin
      core_released <= 0;
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      if (core_released < 1000) core_released <= core_released + 1;
      core_reset_edges <= 0;
    end
  end

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_stage <= 2'b11;
      cfg_armed <= 1'b1;
    end else begin
      cfg_stage <= {cfg_stage[0], 1'b0};
    end
  end

  // RELEASE REPORTS
  // Lines go out at each release, because a bench's last line is its verdict.
  always @(posedge core_clk) begin
    string fault;
    if (core_armed && core_stage[1] && !in_reset) begin
      in_reset <= 1'b1;
      core_resets <= core_resets + 1;
    end
    if (core_armed && !core_stage[1] && in_reset) begin
      in_reset <= 1'b0;
      if (!announced) begin
        announced <= 1'b1;
        $display("write checks on %s", bound_counts());
        fault = binding_fault();
        if (required && !bench_owned && fault != "") fail(fault);
      end
      if (required && !bench_owned) begin
`ifdef FEQ_EDGE_ENABLES
        $display("write checks after core reset %0d: %0d macro writes, %0d at the first edge of a reset, %0d enable changes on %0d edges, all at edges",
                 core_resets, macro_writes, first_edge_writes, enable_changes, checked_edges);
`else
        $display("write checks after core reset %0d: %0d macro writes, %0d at the first edge of a reset",
                 core_resets, macro_writes, first_edge_writes);
`endif
      end
    end
  end

  // A run asked for the checks by +write_checks must have reached them.
  final begin
    if (required && !bench_owned && !announced) fail("write checks: the core never left a reset, so no rule was held");
  end
endmodule

bind feq feq_write_reset_model u_write_reset_model (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .cfg_clk    (cfg_clk),
  .cfg_rst_n  (cfg_rst_n)
);

`ifdef FEQ_EDGE_ENABLES
// WRITE ENABLE EDGES
// The write enables of the tap and delay-buffer macros, and the enables of the gates that clock
// their writes, may change only in the time step of a core_clk rising edge. A change later in the
// cycle can cut the macro's write clock short or let it through late, and a word is then written
// in part. The core_clk edges, the core reset and scan_en are taken at the design's ports.
module feq_write_edge_model (
  input wire core_clk,
  input wire scan_en
);
  import feq_write_check::*;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (core_armed && core_stage[1]) edge_armed = 1'b1;
    if (edge_armed) checked_edges++;
  end

  always @(scan_en) scan_active = scan_en === 1'b1;
endmodule

bind feq feq_write_edge_model u_write_edge_model (
  .core_clk (core_clk),
  .scan_en  (scan_en)
);

module feq_write_edge_check #(
  parameter int KIND = 0                 // 0 clock gate, 1 tap macro, 2 delay-buffer macro
) (
  input wire enable,
  input wire test_enable
);
  import feq_write_check::*;

  string target;
  string subject;
  bit checked;
  bit high = 1'b0;
  bit reported = 1'b0;

  initial begin
    target = bound_path($sformatf("%m"));
    checked = KIND != 0 || path_has(target, "u_write_gate.");
    subject = KIND == 0 ? $sformatf("clock gate %s enable", target) : $sformatf("macro %s write enable", target);
    if (checked) edge_enables++;
  end

  always @(enable) begin
    if (checked) begin
      if (KIND == 1) tap_writes_high += int'(enable === 1'b1) - int'(high);
      if (KIND == 2) delay_writes_high += int'(enable === 1'b1) - int'(high);
      high = enable === 1'b1;
      if (edge_armed && !scan_active && test_enable !== 1'b1) begin
        enable_changes++;
        if ($realtime != core_edge_time && !reported) begin
          fail($sformatf("%s changed between core_clk edges, at %.3f ns, %.3f ns after the last edge",
                         subject, $realtime, $realtime - core_edge_time));
          reported = 1'b1;
        end
      end
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R feq_write_edge_check #(.KIND(0)) u_write_edge_check (.enable(ENA), .test_enable(SE));
bind ICGx1_ASAP7_75t_L feq_write_edge_check #(.KIND(0)) u_write_edge_check (.enable(ENA), .test_enable(SE));
bind ICGx1_ASAP7_75t_SL feq_write_edge_check #(.KIND(0)) u_write_edge_check (.enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_R feq_write_edge_check #(.KIND(0)) u_write_edge_check (.enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_L feq_write_edge_check #(.KIND(0)) u_write_edge_check (.enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_SL feq_write_edge_check #(.KIND(0)) u_write_edge_check (.enable(ENA), .test_enable(SE));
bind fakeregfile_64x64 feq_write_edge_check #(.KIND(1)) u_write_edge_check (.enable(wen_in), .test_enable(1'b0));
bind fakeregfile_128x64 feq_write_edge_check #(.KIND(2)) u_write_edge_check (.enable(wen_in), .test_enable(1'b0));
`endif
