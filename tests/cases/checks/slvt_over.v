// ==========================================================================
// slvt_over.v            bad netlist, four of ten cells in SLVT
// ==========================================================================

module slvt_over (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand1 (.A(n1), .B(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u_nor1 (.A(n2), .B(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv3 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv4 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_L u_inv5 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
