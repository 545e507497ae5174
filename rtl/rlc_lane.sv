// ==========================================================================
// rlc_lane.sv            one lane, encoder and decoder with their memories
// ==========================================================================

module rlc_lane #(
  parameter int SHIFTS = 32
) (
  input  logic         enc_clk,
  input  logic         dec_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         enc_dir_clear,
  input  logic         enc_dir_run,
  input  logic         enc_dir_stop,
  input  logic [5:0]   enc_row_words,
  input  logic         enc_dir_running,
  input  logic         enc_dict_off,
  output logic         enc_dir_idle,
  output logic         enc_stripe_start,
  output logic         frame_error,

  input  logic         dec_dir_clear,
  input  logic         dec_dir_run,
  input  logic         dec_dir_stop,
  input  logic [5:0]   dec_row_words,
  input  logic         dec_dir_running,
  output logic         dec_dir_idle,
  output logic         dec_stripe_start,
  output logic         format_error,

  input  logic [127:0] pix_enc_tdata,
  input  logic         pix_enc_tvalid,
  input  logic         pix_enc_tlast,
  input  logic         pix_enc_tuser,
  output logic         pix_enc_tready,

  output logic [127:0] lnk_enc_tdata,
  output logic         lnk_enc_tvalid,
  output logic         lnk_enc_tlast,
  output logic         lnk_enc_tuser,
  input  logic         lnk_enc_tready,

  input  logic [127:0] lnk_dec_tdata,
  input  logic         lnk_dec_tvalid,
  input  logic         lnk_dec_tlast,
  input  logic         lnk_dec_tuser,
  output logic         lnk_dec_tready,

  output logic [127:0] pix_dec_tdata,
  output logic         pix_dec_tvalid,
  output logic         pix_dec_tlast,
  output logic         pix_dec_tuser,
  output logic         pix_dec_underrun
);

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  // Macro enables are held low while the direction is off and in scan shift.
  logic enc_access_allow;
  logic dec_access_allow;

  assign enc_access_allow = enc_dir_running && !scan_en;
  assign dec_access_allow = dec_dir_running && !scan_en;

  // --------------------------------------------------------------------------
  // Stripe start seen at the inputs
  // --------------------------------------------------------------------------

  // The input handshake is registered as it stands and judged a cycle late,
  // so that no logic stands between a port and its first register.
  logic pix_enc_tvalid_seen;
  logic pix_enc_tuser_seen;
  logic pix_enc_tready_seen;
  logic lnk_dec_tvalid_seen;
  logic lnk_dec_tuser_seen;
  logic lnk_dec_tready_seen;

  always_ff @(posedge enc_clk) begin
    pix_enc_tvalid_seen <= pix_enc_tvalid;
    pix_enc_tuser_seen  <= pix_enc_tuser;
    pix_enc_tready_seen <= pix_enc_tready;
  end

  always_ff @(posedge dec_clk) begin
    lnk_dec_tvalid_seen <= lnk_dec_tvalid;
    lnk_dec_tuser_seen  <= lnk_dec_tuser;
    lnk_dec_tready_seen <= lnk_dec_tready;
  end

  assign enc_stripe_start = pix_enc_tvalid_seen && pix_enc_tready_seen && pix_enc_tuser_seen;
  assign dec_stripe_start = lnk_dec_tvalid_seen && lnk_dec_tready_seen && lnk_dec_tuser_seen;

  // --------------------------------------------------------------------------
  // Encoder
  // --------------------------------------------------------------------------

  logic         enc_hist_read_enable;
  logic [5:0]   enc_hist_read_address;
  logic [127:0] enc_hist_read_data;
  logic         enc_hist_write_enable;
  logic [5:0]   enc_hist_write_address;
  logic [127:0] enc_hist_write_data;
  logic         enc_dict_enable;
  logic         enc_dict_write;
  logic [7:0]   enc_dict_address;
  logic [127:0] enc_dict_write_data;
  logic         enc_dict_clear;
  logic [127:0] enc_dict_read_data;
  logic         enc_dict_read_valid;

  rlc_enc #(
    .SHIFTS (SHIFTS)
  ) u_enc (
    .clk                (enc_clk),
    .rst                (rst),
    .dir_clear          (enc_dir_clear),
    .dir_run            (enc_dir_run),
    .dir_stop           (enc_dir_stop),
    .row_words          (enc_row_words),
    .dict_off           (enc_dict_off),
    .dir_idle           (enc_dir_idle),
    .frame_error        (frame_error),
    .pix_tdata          (pix_enc_tdata),
    .pix_tvalid         (pix_enc_tvalid),
    .pix_tlast          (pix_enc_tlast),
    .pix_tuser          (pix_enc_tuser),
    .pix_tready         (pix_enc_tready),
    .lnk_tdata          (lnk_enc_tdata),
    .lnk_tvalid         (lnk_enc_tvalid),
    .lnk_tlast          (lnk_enc_tlast),
    .lnk_tuser          (lnk_enc_tuser),
    .lnk_tready         (lnk_enc_tready),
    .hist_read_enable   (enc_hist_read_enable),
    .hist_read_address  (enc_hist_read_address),
    .hist_read_data     (enc_hist_read_data),
    .hist_write_enable  (enc_hist_write_enable),
    .hist_write_address (enc_hist_write_address),
    .hist_write_data    (enc_hist_write_data),
    .dict_enable        (enc_dict_enable),
    .dict_write         (enc_dict_write),
    .dict_address       (enc_dict_address),
    .dict_write_data    (enc_dict_write_data),
    .dict_clear         (enc_dict_clear),
    .dict_read_data     (enc_dict_read_data),
    .dict_read_valid    (enc_dict_read_valid)
  );

  rlc_hist_ram u_enc_hist (
    .clk           (enc_clk),
    .access_allow  (enc_access_allow),
    .read_enable   (enc_hist_read_enable),
    .read_address  (enc_hist_read_address),
    .read_data     (enc_hist_read_data),
    .write_enable  (enc_hist_write_enable),
    .write_address (enc_hist_write_address),
    .write_data    (enc_hist_write_data)
  );

  rlc_dict_ram #(
    .FLAG_GROUP (16)
  ) u_enc_dict (
    .clk          (enc_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .access_allow (enc_access_allow),
    .enable       (enc_dict_enable),
    .write        (enc_dict_write),
    .address      (enc_dict_address),
    .write_data   (enc_dict_write_data),
    .clear        (enc_dict_clear),
    .read_data    (enc_dict_read_data),
    .read_valid   (enc_dict_read_valid)
  );

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------

  logic         dec_hist_read_enable;
  logic [5:0]   dec_hist_read_address;
  logic [127:0] dec_hist_read_data;
  logic         dec_hist_write_enable;
  logic [5:0]   dec_hist_write_address;
  logic [127:0] dec_hist_write_data;
  logic         dec_dict_enable;
  logic         dec_dict_write;
  logic [7:0]   dec_dict_address;
  logic [127:0] dec_dict_write_data;
  logic         dec_dict_clear;
  logic [127:0] dec_dict_read_data;

  rlc_dec #(
    .SHIFTS (SHIFTS)
  ) u_dec (
    .clk                (dec_clk),
    .rst                (rst),
    .dir_clear          (dec_dir_clear),
    .dir_run            (dec_dir_run),
    .dir_stop           (dec_dir_stop),
    .row_words          (dec_row_words),
    .dir_idle           (dec_dir_idle),
    .format_error       (format_error),
    .lnk_tdata          (lnk_dec_tdata),
    .lnk_tvalid         (lnk_dec_tvalid),
    .lnk_tlast          (lnk_dec_tlast),
    .lnk_tuser          (lnk_dec_tuser),
    .lnk_tready         (lnk_dec_tready),
    .pix_tdata          (pix_dec_tdata),
    .pix_tvalid         (pix_dec_tvalid),
    .pix_tlast          (pix_dec_tlast),
    .pix_tuser          (pix_dec_tuser),
    .pix_underrun       (pix_dec_underrun),
    .hist_read_enable   (dec_hist_read_enable),
    .hist_read_address  (dec_hist_read_address),
    .hist_read_data     (dec_hist_read_data),
    .hist_write_enable  (dec_hist_write_enable),
    .hist_write_address (dec_hist_write_address),
    .hist_write_data    (dec_hist_write_data),
    .dict_enable        (dec_dict_enable),
    .dict_write         (dec_dict_write),
    .dict_address       (dec_dict_address),
    .dict_write_data    (dec_dict_write_data),
    .dict_clear         (dec_dict_clear),
    .dict_read_data     (dec_dict_read_data)
  );

  rlc_hist_ram u_dec_hist (
    .clk           (dec_clk),
    .access_allow  (dec_access_allow),
    .read_enable   (dec_hist_read_enable),
    .read_address  (dec_hist_read_address),
    .read_data     (dec_hist_read_data),
    .write_enable  (dec_hist_write_enable),
    .write_address (dec_hist_write_address),
    .write_data    (dec_hist_write_data)
  );

  // The decoder's parser keeps the valid flags of its entries
  rlc_dict_ram #(
    .VALID_FLAGS (1'b0)
  ) u_dec_dict (
    .clk          (dec_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .access_allow (dec_access_allow),
    .enable       (dec_dict_enable),
    .write        (dec_dict_write),
    .address      (dec_dict_address),
    .write_data   (dec_dict_write_data),
    .clear        (dec_dict_clear),
    .read_data    (dec_dict_read_data),
    .read_valid   ()
  );

endmodule
