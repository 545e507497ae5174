// ==========================================================================
// gated_short.v          bad netlist, six of ten flops gated
// ==========================================================================

module gated_short (clk, ring_clk, enable, scan_en, d, q);
  input clk;
  input ring_clk;
  input enable;
  input scan_en;
  input d;
  output [9:0] q;
  wire root_clk, inferred_clk, buffered_clk, inverted_clk, free_clk, logic_clk;
  ICGx2_ASAP7_75t_R \u_gate_enc0.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(root_clk));
  ICGx2_ASAP7_75t_R \clockgate$_1  (.CLK(root_clk), .ENA(d), .SE(scan_en), .GCLK(inferred_clk));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(root_clk), .Y(buffered_clk));
  INVx2_ASAP7_75t_R u_clock_inverter (.A(inferred_clk), .Y(inverted_clk));
  BUFx2_ASAP7_75t_R u_free_buffer (.A(clk), .Y(free_clk));
  AND2x2_ASAP7_75t_R u_clock_and (.A(clk), .B(enable), .Y(logic_clk));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[0]  (.CLK(root_clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[1]  (.CLK(buffered_clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[2]  (.CLK(buffered_clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[3]  (.CLK(inferred_clk), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[4]  (.CLK(inverted_clk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[5]  (.CLK(inverted_clk), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \u_control.flop[0]  (.CLK(clk), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \u_control.flop[1]  (.CLK(free_clk), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \u_ring.flop[0]  (.CLK(ring_clk), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \u_control.flop[2]  (.CLK(logic_clk), .D(d), .QN(q[9]));
endmodule
