// ==========================================================================
// rlc_hash.sv            dictionary index of a pixel word
// ==========================================================================

module rlc_hash (
  input  logic [127:0] word,
  output logic [7:0]   index
);

  logic [7:0] byte_value;
  logic [7:0] rotated;

  // Byte j rotated left by j mod 8, all sixteen XORed
  always_comb begin
    index      = '0;
    byte_value = '0;
    rotated    = '0;
    for (int j = 0; j < 16; j++) begin
      byte_value = word[8*j +: 8];
      rotated    = (byte_value << (j % 8)) | (byte_value >> (8 - j % 8));
      index      = index ^ rotated;
    end
  end

endmodule
