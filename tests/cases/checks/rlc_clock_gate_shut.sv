// ==========================================================================
// rlc_clock_gate_shut.sv   bad root gate, shut through every reset
// ==========================================================================

module rlc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The enable is dropped, so a direction that is off never sees its reset.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (1'b0),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
