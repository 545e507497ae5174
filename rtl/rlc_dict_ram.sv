// ==========================================================================
// rlc_dict_ram.sv        dictionary SRAM with entry valid flags
// ==========================================================================

module rlc_dict_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         access_allow,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic         clear,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic         select;
  logic [255:0] entry_valid;

  assign select = enable & access_allow;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Valid flags, the clear wins over a write
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
    end else if (select && write) begin
      entry_valid[address] <= 1'b1;
    end
  end

  // The flag travels with the word that the SRAM puts out
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (select) begin
      read_valid <= entry_valid[address];
    end
  end

endmodule
