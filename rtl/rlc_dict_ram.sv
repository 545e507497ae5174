// ==========================================================================
// rlc_dict_ram.sv        dictionary SRAM with entry valid flags
// ==========================================================================

module rlc_dict_ram #(
  parameter bit VALID_FLAGS = 1'b1,
  parameter int FLAG_GROUP  = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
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

  // Valid flags, the clear wins over a write. With FLAG_GROUP above 1 the
  // flags stand in groups behind clock gates of their own, so that an
  // insert clocks only its group. Synthesis would give each flag an enable
  // of its own and leave them all on the direction's clock.
  if (!VALID_FLAGS) begin : g_no_flags
    assign entry_valid = '0;
  end else if (FLAG_GROUP == 1) begin : g_flags
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        entry_valid <= '0;
      end else if (select && write) begin
        entry_valid[address] <= 1'b1;
      end
    end
  end else begin : g_flag_groups
    localparam int GROUPS = 256 / FLAG_GROUP;
    localparam int LOW    = $clog2(FLAG_GROUP);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic group_load;
      logic group_clk;

      assign group_load = rst || clear || (select && write && address[7:LOW] == (8 - LOW)'(g));

      rlc_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (rst || clear) begin
          entry_valid[g*FLAG_GROUP +: FLAG_GROUP] <= '0;
        end else begin
          entry_valid[g*FLAG_GROUP +: FLAG_GROUP] <= entry_valid[g*FLAG_GROUP +: FLAG_GROUP]
                                                    | FLAG_GROUP'(1) << address[LOW-1:0];
        end
      end
    end
  end

  // The flag travels with the word that the SRAM puts out
  if (!VALID_FLAGS) begin : g_no_read_valid
    assign read_valid = 1'b0;
  end else begin : g_read_valid
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
      end else if (select) begin
        read_valid <= entry_valid[address];
      end
    end
  end

endmodule
