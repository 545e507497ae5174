// ==========================================================================
// spares_final_bad.v     the cluster resized, re-driven, used and cut
// ==========================================================================

module spares_final_bad (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire spare_ring_00_low, used;
  DFFHQNx1_ASAP7_75t_L \u_ring.flop  (.CLK(clk), .D(used), .QN(q));
  TIELOx1_ASAP7_75t_R spare_ring_00_tielo (.L(spare_ring_00_low));
  TIEHIx1_ASAP7_75t_R spare_ring_00_tiehi (.H());
  INVx2_ASAP7_75t_R spare_ring_00_inv_0 (.A(spare_ring_00_low), .Y());
  INVx1_ASAP7_75t_R spare_ring_00_inv_1 (.A(spare_ring_00_low), .Y(used));
  SDFHx1_ASAP7_75t_R spare_ring_00_sdfh_0 (.CLK(spare_ring_00_low), .D(spare_ring_00_low),
    .SE(scan_en), .SI(spare_ring_00_low), .QN());
  SDFHx1_ASAP7_75t_R spare_ring_00_sdfh_1 (.CLK(spare_ring_00_low), .D(spare_ring_00_low),
    .SE(spare_ring_00_low), .SI(spare_ring_00_low), .QN());
endmodule
