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
  wire \u_regs.read_value[5] ;
  wire \u_regs.status_selected ;
  wire \u_tap.update_taken ;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _107_;
  wire _108_;
  DFFHQNx1_ASAP7_75t_L \u_regs.read_data[5]$_DFF_P_  (
    .QN(read_out),
    .CLK(core_clk),
    .D(_101_)
  );
  DFFHQNx1_ASAP7_75t_L \u_tap.other$_DFF_P_  (
    .QN(other_out),
    .CLK(core_clk),
    .D(_102_)
  );
  DFFHQNx1_ASAP7_75t_L \u_tap.flag$_DFF_P_  (
    .QN(_103_),
    .CLK(core_clk),
    .D(_104_)
  );
  NAND2x1_ASAP7_75t_L _110_ (
    .Y(_108_),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_L _111_ (
    .Y(\u_regs.register_data[5] ),
    .A(_108_)
  );
  BUFx2_ASAP7_75t_L _112_ (
    .Y(\u_regs.status_selected ),
    .A(sel)
  );
  INVx1_ASAP7_75t_L _113_ (
    .Y(\u_tap.update_taken ),
    .A(c)
  );
  INVx1_ASAP7_75t_L _114_ (
    .Y(_102_),
    .A(\u_tap.update_taken )
  );
  BUFx2_ASAP7_75t_L _115_ (
    .Y(_105_),
    .A(a)
  );
  INVx1_ASAP7_75t_L _116_ (
    .Y(_106_),
    .A(_105_)
  );
  NOR2x1_ASAP7_75t_L _117_ (
    .Y(_104_),
    .A(_102_),
    .B(_106_)
  );
  INVx1_ASAP7_75t_L _118_ (
    .Y(_107_),
    .A(_103_)
  );
  AO21x1_ASAP7_75t_L _119_ (
    .Y(\u_regs.read_value[5] ),
    .A1(_107_),
    .A2(\u_regs.status_selected ),
    .B(\u_regs.register_data[5] )
  );
  BUFx2_ASAP7_75t_L _120_ (
    .Y(_101_),
    .A(\u_regs.read_value[5] )
  );
  TIEHIx1_ASAP7_75t_L \u_regs.u_revision.g_bit[0].g_high.u_tie  (
    .H(revision[0])
  );
  TIEHIx1_ASAP7_75t_L \u_regs.u_revision.g_bit[1].g_high.u_tie  (
    .H(revision[1])
  );
endmodule
