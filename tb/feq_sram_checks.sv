`timescale 1ns/1ps

package feq_sram_check;
  localparam int DELAY_WRITE_EDGES = 4;  // F0 to F3, so a bin taken after a reset writes at the fifth edge
  localparam int TAP_WRITE_EDGES = 7;    // U0 to U6
  localparam int QUEUE_ENTRIES = 1;

  bit core_armed = 1'b0;                 // set by the first reset, as the state before it is unknown
  bit cfg_armed = 1'b0;
  bit [1:0] core_stage;
  bit [1:0] cfg_stage;
  int core_released = 0;                 // core_clk edges since the edge that released the core reset

  int core_gates = 0;
  int cfg_gates = 0;
  int exempt_gates = 0;
  int macros = 0;

  int failures = 0;
  int deepest = 0;                       // most writes waiting in one lane after an edge
  int waiting_resets = 0;                // core resets that found a write waiting
  int waiting_cfg_resets = 0;            // register-port resets while a write waited
  int squashed = 0;
  int reads = 0;
  int probes = 0;

  // Set by a bench that keeps adapt_en in adapt_on, so that the matched reads are known, and
  // that leaves rotation off, so that each bin reaches the delay buffer as it was on the port.
  bit reads_known = 1'b0;
  bit data_known = 1'b0;
  bit adapt_on = 1'b0;

`ifdef FEQ_EDGE_ENABLES
  // WRITE ENABLE EDGES
  bit      edge_armed = 1'b0;            // from the first core_clk edge of the first reset, once the enables are known
  bit      scan_active = 1'b0;
  realtime core_edge_time = -1.0;        // time of the last core_clk rising edge
  int      core_reset_edges = 0;         // core_clk edges so far at which the core was in reset
  int      edge_enables = 0;
  int      tap_writes_high = 0;          // tap macros whose write enable is high now
  int      delay_writes_high = 0;        // delay-buffer macros written at the coming edge
  int      first_edge_writes = 0;        // macro writes at the first edge of a core reset
`endif

  bit        access [2][2];                // lane, half: the macro was enabled at the last edge
  bit        access_write [2][2];
  bit [6:0]  access_address [2][2];
  bit [39:0] access_data [2][2];
  bit [39:0] macro_out [2][2];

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

  // A write at the first core_clk edge of a core reset is legal when the write enables come from
  // flops alone, because it is then made whole at that edge.
  function automatic bit first_reset_edge();
`ifdef FEQ_EDGE_ENABLES
    return core_reset_edges == 0;
`else
    return 1'b0;
`endif
  endfunction

  function automatic string bound_path(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction
endpackage

// MACRO ACCESSES
// Each delay-buffer macro posts its access at every edge of its clock, and its read data, for the
// port model below. These pins are kept when the design is read flat.
module feq_sram_macro_probe (
  input wire        clock,
  input wire        enable,
  input wire        write,
  input wire [6:0]  address,
  input wire [39:0] data,
  input wire [39:0] read_data
);
  import feq_sram_check::*;

  string target;
  int lane;
  int half;

  initial begin
    target = bound_path($sformatf("%m"));
    lane = path_has(target, "u_delay_l1.") ? 1 : 0;
    half = path_has(target, "u_half1.") ? 1 : 0;
    probes++;
  end

  always @(posedge clock) begin
    if (enable) begin
      access[lane][half] = 1'b1;
      access_write[lane][half] = write;
      access_address[lane][half] = address;
      access_data[lane][half] = data;
    end
  end

  always @(read_data) macro_out[lane][half] = read_data;
endmodule

bind fakeram7_128x64 feq_sram_macro_probe u_sram_probe (
  .clock     (clk),
  .enable    (ce_in),
  .write     (we_in),
  .address   (addr_in),
  .data      (wd_in[39:0]),
  .read_data (rd_out[39:0])
);

// PORT MODEL
// The delay buffer of both lanes as the specification gives it, from the design's ports alone:
// each bin taken at cycle c is due at the edge that ends c + 4 at address {slot, index[5:1]} of
// half index[0], a cut kills the writes of its block that have not landed when it is seen, and a
// matched error bin at cycle e is read at the edge that ends e + 1. Every edge is judged at the
// falling edge after it, once the macros have posted their accesses. The shadow takes every bin
// at c + 4, as a two-port memory would, and gives what each read must return.
module feq_sram_port_model (
  input wire        core_clk,
  input wire        fft_valid,
  input wire        fft_start,
  input wire [19:0] fft_x_i,
  input wire [19:0] fft_x_q,
  input wire [19:0] fft_y_i,
  input wire [19:0] fft_y_q,
  input wire        err_valid,
  input wire        err_start
);
  import feq_sram_check::*;

  localparam int BLOCK_CYCLES = 64;
  localparam int ERROR_DISTANCE = 192;

  typedef struct {
    int        number;
    int        block;
    longint    due;                       // edge at which the write lands unless its half is read
    bit [6:0]  address;
    bit        half;
    bit [39:0] data [2];
    bit        dead;
  } bin_t;

  // EDGE SAMPLE
  bit        sampled;
  bit        sample_reset;
  bit        sample_valid;
  bit        sample_start;
  bit        sample_error_valid;
  bit        sample_error_start;
  bit [39:0] sample_data [2];
  longint    edge_count = 0;

  // FRAMING
  bit        block_open = 1'b0;
  int        block_bins = 0;
  int        block_id = 0;
  bit [1:0]  slot = 2'd0;
  longint    block_start = 0;
  int        cut_block = -1;               // block cut at the last cycle, seen at this edge
  bit [1:0]  completed_slot [longint];
  bit        error_open = 1'b0;
  int        error_bins = 0;
  bit [1:0]  error_slot;
  bit        read_due = 1'b0;              // matched error bin of the last cycle
  bit [6:0]  read_address;
  bit        read_half;
  int        bin_count = 0;

  // WRITES AND SHADOW
  bin_t      flight [$];                  // taken, not yet due
  bin_t      pending [2][$];              // due, not yet landed, one list a lane
  bit [39:0] shadow [2][2][128];
  bit        shadow_known [2][2][128];
  int        landed [2][2][128];

  bit        reported_overflow [2] = '{1'b0, 1'b0};
  bit        reported_order [2] = '{1'b0, 1'b0};
  bit        reported_stale [2] = '{1'b0, 1'b0};
  bit        reported_shadow [2] = '{1'b0, 1'b0};
  bit        reported_stall [2] = '{1'b0, 1'b0};
  bit        reset_seen = 1'b0;
  bit        cfg_seen = 1'b0;

  initial begin
    for (int l = 0; l < 2; l++)
      for (int h = 0; h < 2; h++)
        for (int a = 0; a < 128; a++) begin
          shadow_known[l][h][a] = 1'b0;
          landed[l][h][a] = -1;
        end
  end

  always @(posedge core_clk) begin
    sampled = 1'b1;
    sample_reset = core_stage[1];
    sample_valid = fft_valid;
    sample_start = fft_start;
    sample_error_valid = err_valid;
    sample_error_start = err_start;
    for (int l = 0; l < 2; l++)
      sample_data[l] = {fft_x_i[10 * l +: 10], fft_x_q[10 * l +: 10], fft_y_i[10 * l +: 10], fft_y_q[10 * l +: 10]};
  end

  function automatic int live(int l);
    int count = 0;
    foreach (pending[l][i]) if (!pending[l][i].dead) count++;
    return count;
  endfunction

  // The written word is taken as the oldest waiting bin of its address whose data it carries,
  // else the oldest of its address. Wrong data is left to the shadow compare. Gives the bin's
  // number, or -1.
  function automatic int take_write(int l, bit half, bit [6:0] address, bit [39:0] data);
    int found = -1;
    int number;
    foreach (pending[l][i]) begin
      if (found < 0 && pending[l][i].half == half && pending[l][i].address == address
          && (!data_known || pending[l][i].data[l] == data))
        found = i;
    end
    foreach (pending[l][i]) begin
      if (found < 0 && pending[l][i].half == half && pending[l][i].address == address) found = i;
    end
    if (found < 0) begin
      if (!reported_order[l]) begin
        fail($sformatf("sram write order: lane %0d half %0d address %0d written at edge %0d with no bin of that address waiting",
                       l, half, address, edge_count));
        reported_order[l] = 1'b1;
      end
      return -1;
    end
    number = pending[l][found].number;
    if (landed[l][half][address] > number && !reported_order[l]) begin
      fail($sformatf("sram write order: lane %0d half %0d address %0d written with bin %0d after the newer bin %0d",
                     l, half, address, number, landed[l][half][address]));
      reported_order[l] = 1'b1;
    end
    if (pending[l][found].dead && !reported_order[l]) begin
      fail($sformatf("sram write order: lane %0d half %0d address %0d written with bin %0d of a cut block after the cut",
                     l, half, address, number));
      reported_order[l] = 1'b1;
    end
    if (landed[l][half][address] < number) landed[l][half][address] = number;
    pending[l].delete(found);
    return number;
  endfunction

  function automatic void judge_lane(int l);
    bit       read_here [2];
    int       oldest [2];
    int       written [2];
    int       depth;

    // READS
    for (int h = 0; h < 2; h++) begin
      read_here[h] = access[l][h] && !access_write[l][h];
      if (reads_known && read_due && read_half == h && !read_here[h]) begin
        if (!reported_shadow[l]) begin
          fail($sformatf("sram matched read: lane %0d half %0d address %0d not read at edge %0d for its error bin",
                         l, h, read_address, edge_count));
          reported_shadow[l] = 1'b1;
        end
      end else if (reads_known && read_here[h] && !(read_due && read_half == h && access_address[l][h] == read_address)) begin
        if (!reported_shadow[l]) begin
          fail($sformatf("sram matched read: lane %0d half %0d read address %0d at edge %0d, the framing gives %s",
                         l, h, access_address[l][h], edge_count,
                         read_due && read_half == h ? $sformatf("address %0d", read_address) : "no read"));
          reported_shadow[l] = 1'b1;
        end
      end
      if (read_here[h]) begin
        foreach (pending[l][i]) begin
          if (!pending[l][i].dead && pending[l][i].half == h && pending[l][i].address == access_address[l][h]
              && pending[l][i].due < edge_count && !reported_stale[l]) begin
            fail($sformatf("sram stale read: lane %0d half %0d address %0d read while its write of bin %0d waits",
                           l, h, access_address[l][h], pending[l][i].number));
            reported_stale[l] = 1'b1;
          end
        end
        if (data_known && shadow_known[l][h][access_address[l][h]] && !reported_shadow[l]
            && macro_out[l][h] !== shadow[l][h][access_address[l][h]]) begin
          fail($sformatf("sram shadow compare: lane %0d half %0d address %0d read %010h, expected %010h",
                         l, h, access_address[l][h], macro_out[l][h], shadow[l][h][access_address[l][h]]));
          reported_shadow[l] = 1'b1;
        end
        if (l == 0) reads++;
      end
    end

    // WRITES
    // A write lands at its due edge unless its half is read or an older write waits for it. A
    // write that waited leaves at the first edge at which its half is not read, ahead of any newer
    // write of that half.
    for (int h = 0; h < 2; h++) begin
      oldest[h] = -1;
      foreach (pending[l][i])
        if (oldest[h] < 0 && !pending[l][i].dead && pending[l][i].half == h && pending[l][i].due < edge_count)
          oldest[h] = pending[l][i].number;
    end
    for (int h = 0; h < 2; h++) begin
      written[h] = -1;
      if (access[l][h] && access_write[l][h]) written[h] = take_write(l, h, access_address[l][h], access_data[l][h]);
    end
    for (int h = 0; h < 2; h++) begin
      if (read_here[h]) continue;
      if (oldest[h] < 0) begin
        foreach (pending[l][i]) begin
          if (!pending[l][i].dead && pending[l][i].half == h && pending[l][i].due == edge_count
              && pending[l][i].number != written[h] && !reported_stall[l]) begin
            fail($sformatf("sram queue stall: lane %0d half %0d not read at edge %0d, yet bin %0d due there waits",
                           l, h, edge_count, pending[l][i].number));
            reported_stall[l] = 1'b1;
          end
        end
        continue;
      end
      if (!(access[l][h] && access_write[l][h])) begin
        if (!reported_stall[l]) begin
          fail($sformatf("sram queue stall: lane %0d half %0d not read, yet its waiting write of bin %0d stays",
                         l, h, oldest[h]));
          reported_stall[l] = 1'b1;
        end
      end else if (written[h] >= 0 && written[h] != oldest[h] && !reported_order[l]) begin
        fail($sformatf("sram write order: lane %0d half %0d bin %0d lands past the waiting bin %0d",
                       l, h, written[h], oldest[h]));
        reported_order[l] = 1'b1;
      end
    end

    // QUEUE
    for (int i = pending[l].size() - 1; i >= 0; i--)
      if (pending[l][i].dead && pending[l][i].due + 8 < edge_count) pending[l].delete(i);
    depth = live(l);
    if (depth > deepest) deepest = depth;
    if (depth > QUEUE_ENTRIES && !reported_overflow[l]) begin
      fail($sformatf("sram queue overflow: lane %0d has %0d writes waiting, the queue holds %0d",
                     l, depth, QUEUE_ENTRIES));
      reported_overflow[l] = 1'b1;
    end
  endfunction

  always @(negedge core_clk) begin
    bin_t bin;
    bit   accept;

    if (sampled && core_armed) begin
      // RESETS WITH WRITES WAITING
      if (cfg_stage[1] && !cfg_seen && !sample_reset && live(0) + live(1) > 0) waiting_cfg_resets++;
      if (sample_reset && !reset_seen && live(0) + live(1) > 0) waiting_resets++;

      if (sample_reset) begin
        block_open = 1'b0;
        error_open = 1'b0;
        read_due = 1'b0;
        slot = 2'd0;
        cut_block = -1;
        completed_slot.delete();
        flight.delete();
        pending[0].delete();
        pending[1].delete();
      end else begin
        // SQUASH
        if (cut_block >= 0) begin
          foreach (flight[i]) if (flight[i].block == cut_block && !flight[i].dead) begin
            flight[i].dead = 1'b1;
            squashed++;
          end
          for (int l = 0; l < 2; l++)
            foreach (pending[l][i]) if (pending[l][i].block == cut_block) pending[l][i].dead = 1'b1;
        end
        cut_block = -1;

        // BINS DUE AT THIS EDGE
        while (flight.size() > 0 && flight[0].due == edge_count) begin
          bin = flight.pop_front();
          for (int l = 0; l < 2; l++) begin
            shadow[l][bin.half][bin.address] = bin.data[l];
            shadow_known[l][bin.half][bin.address] = 1'b1;
            pending[l].push_back(bin);
          end
        end

        judge_lane(0);
        judge_lane(1);

        // INPUT FRAMING OF THIS CYCLE
        accept = 1'b0;
        if (sample_valid && sample_start) begin
          if (block_open) cut_block = block_id;
          block_id++;
          block_open = 1'b1;
          block_bins = 0;
          block_start = edge_count;
          accept = 1'b1;
        end else if (sample_valid && block_open) begin
          accept = 1'b1;
        end else if (!sample_valid && block_open) begin
          cut_block = block_id;
          block_open = 1'b0;
        end
        if (accept) begin
          bin.number = bin_count++;
          bin.block = block_id;
          bin.due = edge_count + 4;
          bin.address = {slot, 5'(block_bins >> 1)};
          bin.half = block_bins[0];
          bin.data = sample_data;
          bin.dead = 1'b0;
          flight.push_back(bin);
          block_bins++;
          if (block_bins == BLOCK_CYCLES) begin
            completed_slot[block_start] = slot;
            slot++;
            block_open = 1'b0;
          end
        end

        // ERROR FRAMING OF THIS CYCLE
        read_due = 1'b0;
        if (sample_error_valid && sample_error_start) begin
          error_open = adapt_on && completed_slot.exists(edge_count - ERROR_DISTANCE);
          error_bins = 0;
          if (error_open) error_slot = completed_slot[edge_count - ERROR_DISTANCE];
        end else if (!sample_error_valid) begin
          error_open = 1'b0;
        end
        if (sample_error_valid && error_open) begin
          read_due = 1'b1;
          read_half = error_bins[0];
          read_address = {error_slot, 5'(error_bins >> 1)};
          error_bins++;
          if (error_bins == BLOCK_CYCLES) error_open = 1'b0;
        end
      end
      cfg_seen = cfg_stage[1];
      reset_seen = sample_reset;
    end

    for (int l = 0; l < 2; l++)
      for (int h = 0; h < 2; h++) access[l][h] = 1'b0;
    if (sampled) edge_count++;
    sampled = 1'b0;
  end
endmodule

bind feq feq_sram_port_model u_sram_port_model (
  .core_clk    (core_clk),
  .fft_valid   (fft_valid),
  .fft_start   (fft_start),
  .fft_x_i     (fft_x_i),
  .fft_x_q     (fft_x_q),
  .fft_y_i     (fft_y_i),
  .fft_y_q     (fft_y_q),
  .err_valid   (err_valid),
  .err_start   (err_start)
);

// RESET CHECKS
// A reset reaches every gated flop, and no macro is written during a core reset or before a bin
// can reach it. The gates of the macros and of the core's read-data holding register open on their
// access alone, because a reset must leave what they hold unchanged.
module feq_sram_gate_check (
  input wire clock,
  input wire enable,
  input wire test_enable
);
  import feq_sram_check::*;

  string target;
  string domain;
  bit exempt;
  bit cfg_side;
  bit reported = 1'b0;

  initial begin
    target = bound_path($sformatf("%m"));
    exempt = path_has(target, "u_read_gate.") || path_has(target, "u_write_gate.")
          || path_has(target, "u_macro_gate.");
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

module feq_sram_write_check #(
  parameter int EDGES = 0                // edges after a reset before a bin can reach the write
) (
  input wire clock,
  input wire enable
);
  import feq_sram_check::*;

  string target;
  bit reported = 1'b0;

  initial begin
    target = bound_path($sformatf("%m"));
    macros++;
  end

  always @(posedge clock) begin
    if (enable && core_armed && !reported) begin
      if (core_stage[1]) begin
        if (!first_reset_edge()) begin
          fail($sformatf("macro %s written during the core reset", target));
          reported = 1'b1;
        end
`ifdef FEQ_EDGE_ENABLES
        else first_edge_writes++;
`endif
      end else if (core_released < EDGES) begin
        fail($sformatf("macro %s written %0d core_clk edges after the core reset, before any bin can reach it",
                       target, core_released + 1));
        reported = 1'b1;
      end
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R feq_sram_gate_check u_sram_reset_check (.clock(CLK), .enable(ENA), .test_enable(SE));
bind fakeram7_128x64 feq_sram_write_check #(.EDGES(feq_sram_check::DELAY_WRITE_EDGES)) u_sram_reset_check (
  .clock(clk), .enable(ce_in & we_in));
bind fakeregfile_64x64 feq_sram_write_check #(.EDGES(feq_sram_check::TAP_WRITE_EDGES)) u_sram_reset_check (
  .clock(wclk), .enable(wen_in));

// SYNCHRONIZED RESETS
// Copies of the two synchronizers, built from the design's own pins.
module feq_sram_reset_model (
  input wire core_clk,
  input wire core_rst_n,
  input wire cfg_clk,
  input wire cfg_rst_n
);
  import feq_sram_check::*;

  bit announced = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stage <= 2'b11;
      core_armed <= 1'b1;
    end else begin
      core_stage <= {core_stage[0], 1'b0};
    end
  end

  always @(posedge core_clk) begin
    if (core_stage[1]) core_released <= 0;
    else if (core_released < 1000) core_released <= core_released + 1;
  end

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_stage <= 2'b11;
      cfg_armed <= 1'b1;
    end else begin
      cfg_stage <= {cfg_stage[0], 1'b0};
    end
  end

  // The summary goes out at the first release, because a bench's last line is its verdict.
  always @(posedge core_clk) begin
    if (core_armed && !core_stage[1] && !announced) begin
      announced <= 1'b1;
`ifdef FEQ_EDGE_ENABLES
      $display("reset checks on %0d core and %0d register port clock gates, %0d memory gates exempt, %0d macros, %0d write enables held to core_clk edges",
               core_gates, cfg_gates, exempt_gates, macros, edge_enables);
`else
      $display("reset checks on %0d core and %0d register port clock gates, %0d memory gates exempt, %0d macros",
               core_gates, cfg_gates, exempt_gates, macros);
`endif
      $display("queue checks on %0d delay-buffer macros", probes);
    end
  end
endmodule

bind feq feq_sram_reset_model u_sram_reset_model (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .cfg_clk    (cfg_clk),
  .cfg_rst_n  (cfg_rst_n)
);

`ifdef FEQ_EDGE_ENABLES
// WRITE ENABLE EDGES
// The write enables of the tap and delay-buffer macros, and the enables of the clock gates that
// clock their writes, may change only in the time step of a core_clk rising edge. A change later
// in the cycle can cut the macro's write clock short or let it through late, and a tap word is
// then written in part. The core_clk edges, the core reset and scan_en are taken at the design's
// ports.
module feq_sram_edge_model (
  input wire core_clk,
  input wire scan_en
);
  import feq_sram_check::*;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (core_armed && core_stage[1]) edge_armed = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_stage[1]) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  always @(scan_en) scan_active = scan_en === 1'b1;
endmodule

bind feq feq_sram_edge_model u_sram_edge_model (
  .core_clk (core_clk),
  .scan_en  (scan_en)
);

module feq_sram_edge_check #(
  parameter int KIND = 0                 // 0 clock gate, 1 tap macro, 2 delay-buffer macro
) (
  input wire enable,
  input wire test_enable
);
  import feq_sram_check::*;

  string target;
  string subject;
  bit checked;
  bit high = 1'b0;
  bit reported = 1'b0;

  initial begin
    target = bound_path($sformatf("%m"));
    checked = KIND != 0 || path_has(target, "u_write_gate.") || path_has(target, "u_macro_gate.");
    subject = KIND == 0 ? $sformatf("clock gate %s enable", target) : $sformatf("macro %s write enable", target);
    if (checked) edge_enables++;
  end

  always @(enable) begin
    if (checked) begin
      if (KIND == 1) tap_writes_high += int'(enable === 1'b1) - int'(high);
      if (KIND == 2) delay_writes_high += int'(enable === 1'b1) - int'(high);
      high = enable === 1'b1;
      if (edge_armed && !scan_active && test_enable !== 1'b1 && $realtime != core_edge_time && !reported) begin
        fail($sformatf("%s changed between core_clk edges, at %.3f ns, %.3f ns after the last edge",
                       subject, $realtime, $realtime - core_edge_time));
        reported = 1'b1;
      end
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R feq_sram_edge_check #(.KIND(0)) u_sram_edge_check (.enable(ENA), .test_enable(SE));
bind fakeregfile_64x64 feq_sram_edge_check #(.KIND(1)) u_sram_edge_check (.enable(wen_in), .test_enable(1'b0));
bind fakeram7_128x64 feq_sram_edge_check #(.KIND(2)) u_sram_edge_check (.enable(ce_in & we_in), .test_enable(1'b0));
`endif
