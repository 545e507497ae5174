// ==========================================================================
// gated_spare_tie.v      bad netlist, two flops on a spare tie cell
// ==========================================================================

module gated_spare_tie (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output [10:0] q;
  wire root_clk, spare_low;
  ICGx2_ASAP7_75t_R \u_gate_enc0.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(root_clk));
  TIELOx1_ASAP7_75t_R spare_lane0_enc_00_tielo (.L(spare_low));
  SDFHx1_ASAP7_75t_R spare_lane0_enc_00_sdfh_0 (.CLK(spare_low), .D(spare_low), .SE(spare_low),
    .SI(spare_low), .QN());
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[0]  (.CLK(root_clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[1]  (.CLK(root_clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[2]  (.CLK(root_clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[3]  (.CLK(root_clk), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[4]  (.CLK(root_clk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[5]  (.CLK(root_clk), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[6]  (.CLK(root_clk), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[7]  (.CLK(root_clk), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[8]  (.CLK(root_clk), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[9]  (.CLK(spare_low), .D(d), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_L \u_lane0.u_enc.flop[10]  (.CLK(spare_low), .D(d), .QN(q[10]));
endmodule
