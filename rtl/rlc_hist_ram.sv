// ==========================================================================
// rlc_hist_ram.sv        row history, two 64x64 register files
// ==========================================================================

module rlc_hist_ram (
  input  logic         clk,
  input  logic         access_allow,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data
);

  logic read_select;
  logic write_select;

  assign read_select  = read_enable & access_allow;
  assign write_select = write_enable & access_allow;

  // Bits 63:0
  fakeregfile_64x64 u_bank_lo (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_select),
    .wen_in    (write_select),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[63:0])
  );

  // Bits 127:64
  fakeregfile_64x64 u_bank_hi (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_select),
    .wen_in    (write_select),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[127:64])
  );

endmodule
