// SLVT-heavy netlist, four of ten standard cells SLVT

module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire q;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n5), .QN(q));
  INVx1_ASAP7_75t_R u_inv2 (.A(q), .Y(y));
  TIEHIx1_ASAP7_75t_R u_tie0 ();
  TIELOx1_ASAP7_75t_R u_tie1 ();
  BUFx2_ASAP7_75t_R u_clock_buffer ();
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_SL u_tap1 ();
  FILLERxp5_ASAP7_75t_SL u_fill0 ();
  DECAPx2_ASAP7_75t_SL u_decap0 ();
endmodule
