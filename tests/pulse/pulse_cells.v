// ============================================================================
// pulse_cells.v              three kit cells for the pulse check
// ============================================================================

module rlc_pulse_cells (a, b, w, y, z);
  input a;
  input b;
  input w;
  output y;
  output z;

  wire x;

  XOR2x2_ASAP7_75t_R u_xor (.A(a), .B(b), .Y(x));
  BUFx2_ASAP7_75t_R u_buf (.A(x), .Y(y));
  BUFx2_ASAP7_75t_R u_wire_buf (.A(w), .Y(z));
endmodule
