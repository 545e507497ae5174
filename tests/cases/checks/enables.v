// ==========================================================================
// enables.v              two macros for the macro enable check
// ==========================================================================

module enables (clk, enc_read, enc_write, dec_select);
  input clk;
  input enc_read;
  input enc_write;
  input dec_select;
  fakeregfile_64x64 \u_lane0.u_enc_hist.u_bank_lo  (.rclk(clk), .wclk(clk), .ren_in(enc_read), .wen_in(enc_write));
  fakeram_256x128 \u_lane0.u_dec_dict.u_ram  (.clk(clk), .ce_in(dec_select), .we_in(1'b0));
endmodule
