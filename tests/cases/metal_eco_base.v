module feq(core_clk, a, b, c, sel, read_out, other_out, revision);
  input core_clk;
  input a;
  input b;
  input c;
  input sel;
  output read_out;
  output other_out;
  output [1:0] revision;
  wire \u_regs.register_data[5] ;
  wire \u_regs.status_selected ;
  wire \u_tap.update_taken ;
  wire _001_;
  wire _002_;
  wire _003_;
  DFFHQNx1_ASAP7_75t_L \u_regs.read_data[5]$_DFF_P_  (
    .QN(read_out),
    .CLK(core_clk),
    .D(_001_)
  );
  DFFHQNx1_ASAP7_75t_L \u_tap.other$_DFF_P_  (
    .QN(other_out),
    .CLK(core_clk),
    .D(_002_)
  );
  AND2x2_ASAP7_75t_R _010_ (
    .Y(\u_regs.register_data[5] ),
    .A(a),
    .B(b)
  );
  BUFx4_ASAP7_75t_R _011_ (
    .Y(_001_),
    .A(\u_regs.register_data[5] )
  );
  BUFx2_ASAP7_75t_R _012_ (
    .Y(\u_regs.status_selected ),
    .A(sel)
  );
  INVx1_ASAP7_75t_R _013_ (
    .Y(\u_tap.update_taken ),
    .A(c)
  );
  INVx2_ASAP7_75t_R _014_ (
    .Y(_002_),
    .A(\u_tap.update_taken )
  );
  TIELOx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].g_low.u_tie  (
    .L(revision[0])
  );
  TIEHIx1_ASAP7_75t_L \u_regs.u_revision.g_bit[1].g_high.u_tie  (
    .H(revision[1])
  );
endmodule
