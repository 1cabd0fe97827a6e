diff -ru a/rtl/feq.sv b/rtl/feq.sv
--- a/rtl/feq.sv
+++ b/rtl/feq.sv
@@ -94,6 +94,9 @@
   // CORE REGISTERS
   logic            adapt_en;
   logic [3:0]      tap_adapt_en;
+  logic            hold_x;
+  logic            hold_y;
+  logic [3:0]      tap_hold;
   logic            rotate_en;
   logic [3:0]      mu;
   logic [5:0]      slice;
@@ -125,6 +128,9 @@
     .read_data         (core_read_data),
     .adapt_en          (adapt_en),
     .tap_adapt_en      (tap_adapt_en),
+    .hold_x            (hold_x),
+    .hold_y            (hold_y),
+    .tap_hold          (tap_hold),
     .rotate_en         (rotate_en),
     .mu                (mu),
     .slice             (slice),
@@ -250,6 +256,8 @@
     .slot_f0       (slot_f0),
     .complete_f0   (complete_f0),
     .adapt_en      (adapt_en),
+    .hold_x        (hold_x),
+    .hold_y        (hold_y),
     .mu            (mu),
     .lane_valid_u0 (lane_valid_u0),
     .lane_valid_u1 (lane_valid_u1),
@@ -412,6 +420,7 @@
     .qy_q              (qy_q[0]),
     .mu                (tap_mu_u2[0]),
     .adapt_en          (tap_adapt_en[0]),
+    .hold              (tap_hold[0]),
     .host_read_pending (host_read_pending),
     .host_write        (host_write),
     .host_unit         (host_unit),
@@ -449,6 +458,7 @@
     .qy_q              (qy_q[0]),
     .mu                (tap_mu_u2[1]),
     .adapt_en          (tap_adapt_en[1]),
+    .hold              (tap_hold[1]),
     .host_read_pending (host_read_pending),
     .host_write        (host_write),
     .host_unit         (host_unit),
@@ -486,6 +496,7 @@
     .qy_q              (qy_q[1]),
     .mu                (tap_mu_u2[2]),
     .adapt_en          (tap_adapt_en[2]),
+    .hold              (tap_hold[2]),
     .host_read_pending (host_read_pending),
     .host_write        (host_write),
     .host_unit         (host_unit),
@@ -523,6 +534,7 @@
     .qy_q              (qy_q[1]),
     .mu                (tap_mu_u2[3]),
     .adapt_en          (tap_adapt_en[3]),
+    .hold              (tap_hold[3]),
     .host_read_pending (host_read_pending),
     .host_write        (host_write),
     .host_unit         (host_unit),
diff -ru a/rtl/feq_err_in.sv b/rtl/feq_err_in.sv
--- a/rtl/feq_err_in.sv
+++ b/rtl/feq_err_in.sv
@@ -16,6 +16,8 @@
   input  logic [1:0]            slot_f0,
   input  logic                  complete_f0,
   input  logic                  adapt_en,
+  input  logic                  hold_x,
+  input  logic                  hold_y,
   input  logic [3:0]            mu,
   output logic [LANES-1:0]      lane_valid_u0,  // delay-buffer read
   output logic [LANES-1:0]      lane_valid_u1,
@@ -56,6 +58,11 @@
   logic [Width-1:0] error_u0;
   logic [Width-1:0] error_u1;
   logic [3:0]       mu_u1;
+  logic             held_x;
+  logic             held_y;
+  logic             held_x_u1;
+  logic             held_y_u1;
+  logic [3:0]       held_u1;
   logic             u1_clk;
   logic             u2_clk;
   logic             forward_valid_f1;
@@ -165,12 +172,18 @@
       error_mu <= 4'd0;
       index_u0 <= 6'd0;
       slot_u0 <= 2'd0;
+      held_x <= 1'b0;
+      held_y <= 1'b0;
     end else begin
       error_count <= start_seen ? 6'd1 : error_count + 6'd1;
       error_slot <= matched_start ? due_slot : error_slot;
       error_mu <= matched_start ? mu : error_mu;
       index_u0 <= start_seen ? 6'd0 : error_count;
       slot_u0 <= matched_start ? due_slot : error_slot;
+      // held since this error block started; the port clock runs only
+      // with err_valid high, so err_start alone opens a block here
+      held_x <= hold_x | (held_x & ~err_start);
+      held_y <= hold_y | (held_y & ~err_start);
     end
   end
 
@@ -190,7 +203,7 @@
       valid_u1 <= valid_u0 & adapt_en;
       lane_u1 <= {LANES{valid_u0 & adapt_en}};
       tap_u1 <= {4{valid_u0 & adapt_en}};
-      tap_u2 <= {4{valid_u1 & ~drop & adapt_en}};
+      tap_u2 <= {4{valid_u1 & ~drop & adapt_en}} & ~held_u1;
     end
   end
 
@@ -211,8 +224,17 @@
     error_u1 <= error_u0;
     index_u1 <= index_u0;
     mu_u1 <= error_mu;
+    held_x_u1 <= held_x | hold_x;
+    held_y_u1 <= held_y | hold_y;
   end
 
+  // An update whose row was held at any time since its error block started
+  // loses its tap valid here, so it still reads but never writes or counts.
+  assign held_u1[0] = held_x_u1 | hold_x;
+  assign held_u1[1] = held_y_u1 | hold_y;
+  assign held_u1[2] = held_x_u1 | hold_x;
+  assign held_u1[3] = held_y_u1 | hold_y;
+
   feq_clock_gate u_u2_gate (
     .clk         (clk),
     .enable      (valid_u1 | rst),
diff -ru a/rtl/feq_regs.sv b/rtl/feq_regs.sv
--- a/rtl/feq_regs.sv
+++ b/rtl/feq_regs.sv
@@ -13,6 +13,9 @@
   output logic [31:0]      read_data,           // holding register, not reset
   output logic             adapt_en,
   output logic [3:0]       tap_adapt_en,
+  output logic             hold_x,
+  output logic             hold_y,
+  output logic [3:0]       tap_hold,
   output logic             rotate_en,
   output logic [3:0]       mu,
   output logic [5:0]       slice,
@@ -31,7 +34,7 @@
   input  logic [3:0][31:0] host_read_data
 );
 
-  localparam logic [31:0] Id = 32'h4645_0100 | 32'(LANES);
+  localparam logic [31:0] Id = 32'h4645_0200 | 32'(LANES);
 
   localparam logic [11:0] AddrId       = 12'h000;
   localparam logic [11:0] AddrControl  = 12'h001;
@@ -76,6 +79,7 @@
   logic        count_clk;
 
   (* keep *) logic [3:0] adapt_copy;    // one a tap unit
+  (* keep *) logic [3:0] hold_copy;     // one a tap unit, of its row
 
   // REQUEST DECODE
   // After a core reset a request is taken only once the synchronized request
@@ -147,6 +151,9 @@
       adapt_en <= 1'b0;
       adapt_copy <= '0;
       rotate_en <= 1'b0;
+      hold_x <= 1'b0;
+      hold_y <= 1'b0;
+      hold_copy <= '0;
       mu <= 4'd0;
       slice <= 6'd0;
     end else begin
@@ -154,6 +161,9 @@
         adapt_en <= request_data[0];
         adapt_copy <= {4{request_data[0]}};
         rotate_en <= request_data[1];
+        hold_x <= request_data[2];
+        hold_y <= request_data[3];
+        hold_copy <= {request_data[3], request_data[2], request_data[3], request_data[2]};
       end
       if (request_address == AddrMu) begin
         mu <= request_data[3:0];
@@ -165,6 +175,7 @@
   end
 
   assign tap_adapt_en = adapt_copy;
+  assign tap_hold = hold_copy;
 
   // HOST TAP ACCESS
   // TAP word 0x200 + 4 bin + t: bin[0] picks the bank, t[1] the polarization
@@ -228,7 +239,7 @@
   always_comb begin
     case (request_address)
       AddrId: register_data = Id;
-      AddrControl: register_data = {30'd0, rotate_en, adapt_en};
+      AddrControl: register_data = {28'd0, hold_y, hold_x, rotate_en, adapt_en};
       AddrMu: register_data = {28'd0, mu};
       AddrSlice: register_data = {26'd0, slice};
       AddrStatus: register_data = {27'd0, status};
diff -ru a/rtl/feq_tap_unit.sv b/rtl/feq_tap_unit.sv
--- a/rtl/feq_tap_unit.sv
+++ b/rtl/feq_tap_unit.sv
@@ -24,6 +24,7 @@
   input  logic signed [9:0]  qy_q,
   input  logic [3:0]         mu,                // U2
   input  logic               adapt_en,
+  input  logic               hold,
   input  logic               host_read_pending,
   input  logic               host_write,
   input  logic [1:0]         host_unit,
@@ -46,6 +47,7 @@
   logic [1:0]         host_mask;
   logic               host_hit_f3;
   logic               update_write;
+  logic               update_en;
   logic               write_enable;
   logic [5:0]         write_address;
   logic [63:0]        write_data;
@@ -160,7 +162,11 @@
   // and masks its tap off the updates of that bin already in flight.
   assign host_write_here = host_write & host_mine;
   assign host_mask = host_half ? 2'b01 : 2'b10;
-  assign update_write = valid_u6 & adapt_en & (|mask_u6);
+
+  // A hold on this unit's row stops its updates in flight. Updates that
+  // arrive marked as held were already removed in the error unit.
+  assign update_en = adapt_en & ~hold;
+  assign update_write = valid_u6 & update_en & (|mask_u6);
   assign write_enable = (host_write_here | update_write) & ~rst;
   assign write_address = host_write_here ? host_address : index_u6;
   assign write_data = host_write_here ? {host_write_data, host_write_data} : tap_u6;
@@ -224,10 +230,10 @@
       valid_u5 <= 1'b0;
       valid_u6 <= 1'b0;
     end else begin
-      valid_u3 <= valid_u2 & adapt_en;
-      valid_u4 <= valid_u3 & adapt_en;
-      valid_u5 <= valid_u4 & adapt_en;
-      valid_u6 <= valid_u5 & adapt_en;
+      valid_u3 <= valid_u2 & update_en;
+      valid_u4 <= valid_u3 & update_en;
+      valid_u5 <= valid_u4 & update_en;
+      valid_u6 <= valid_u5 & update_en;
     end
   end
 
@@ -241,16 +247,16 @@
     if (update_write && host_write_here) begin
       displaced = displaced + 3'd1;
     end
-    if (valid_u2 && adapt_en && clear_u2 != 2'b00) begin
+    if (valid_u2 && update_en && clear_u2 != 2'b00) begin
       displaced = displaced + 3'd1;
     end
-    if (valid_u3 && adapt_en && (clear_u3 & mask_u3) != 2'b00) begin
+    if (valid_u3 && update_en && (clear_u3 & mask_u3) != 2'b00) begin
       displaced = displaced + 3'd1;
     end
-    if (valid_u4 && adapt_en && (clear_u4 & mask_u4) != 2'b00) begin
+    if (valid_u4 && update_en && (clear_u4 & mask_u4) != 2'b00) begin
       displaced = displaced + 3'd1;
     end
-    if (valid_u5 && adapt_en && (clear_u5 & mask_u5) != 2'b00) begin
+    if (valid_u5 && update_en && (clear_u5 & mask_u5) != 2'b00) begin
       displaced = displaced + 3'd1;
     end
   end
