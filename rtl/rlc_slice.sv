// ==========================================================================
// rlc_slice.sv           run-length encoder and decoder slice
// ==========================================================================

module rlc_slice #(
  parameter int SHIFTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Lane 0, encoder
  input  logic [127:0] pix_enc0_tdata,
  input  logic         pix_enc0_tvalid,
  input  logic         pix_enc0_tlast,
  input  logic         pix_enc0_tuser,
  output logic         pix_enc0_tready,
  output logic [127:0] lnk_enc0_tdata,
  output logic         lnk_enc0_tvalid,
  output logic         lnk_enc0_tlast,
  output logic         lnk_enc0_tuser,
  input  logic         lnk_enc0_tready,

  // Lane 0, decoder
  input  logic [127:0] lnk_dec0_tdata,
  input  logic         lnk_dec0_tvalid,
  input  logic         lnk_dec0_tlast,
  input  logic         lnk_dec0_tuser,
  output logic         lnk_dec0_tready,
  output logic [127:0] pix_dec0_tdata,
  output logic         pix_dec0_tvalid,
  output logic         pix_dec0_tlast,
  output logic         pix_dec0_tuser,
  output logic         pix_dec0_underrun,

  // Lane 1, encoder
  input  logic [127:0] pix_enc1_tdata,
  input  logic         pix_enc1_tvalid,
  input  logic         pix_enc1_tlast,
  input  logic         pix_enc1_tuser,
  output logic         pix_enc1_tready,
  output logic [127:0] lnk_enc1_tdata,
  output logic         lnk_enc1_tvalid,
  output logic         lnk_enc1_tlast,
  output logic         lnk_enc1_tuser,
  input  logic         lnk_enc1_tready,

  // Lane 1, decoder
  input  logic [127:0] lnk_dec1_tdata,
  input  logic         lnk_dec1_tvalid,
  input  logic         lnk_dec1_tlast,
  input  logic         lnk_dec1_tuser,
  output logic         lnk_dec1_tready,
  output logic [127:0] pix_dec1_tdata,
  output logic         pix_dec1_tvalid,
  output logic         pix_dec1_tlast,
  output logic         pix_dec1_tuser,
  output logic         pix_dec1_underrun,

  // Register ring
  input  logic         ring_in_sdata,
  input  logic         ring_in_shift,
  input  logic         ring_in_capture,
  input  logic         ring_in_update,
  output logic         ring_out_sdata,
  output logic         ring_out_shift,
  output logic         ring_out_capture,
  output logic         ring_out_update,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  input  logic         scan_ring_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic         scan_ring_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic core_reset;
  logic ring_reset_n;
  logic ring_reset;

  rlc_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  rlc_sync u_ring_rst_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic         cfg_request;
  logic [3:0]   cfg_enables;
  logic [5:0]   cfg_row_words;
  logic         cfg_counter_clear;
  logic         cfg_dict_off;
  logic         cfg_acknowledge;
  logic         status_request;
  logic         status_acknowledge;
  logic [103:0] status_snapshot;
  logic         core_in_reset;

  rlc_ring u_ring (
    .ring_clk           (ring_clk),
    .rst                (ring_reset),
    .ring_in_sdata      (ring_in_sdata),
    .ring_in_shift      (ring_in_shift),
    .ring_in_capture    (ring_in_capture),
    .ring_in_update     (ring_in_update),
    .ring_out_sdata     (ring_out_sdata),
    .ring_out_shift     (ring_out_shift),
    .ring_out_capture   (ring_out_capture),
    .ring_out_update    (ring_out_update),
    .cfg_request        (cfg_request),
    .cfg_enables        (cfg_enables),
    .cfg_row_words      (cfg_row_words),
    .cfg_counter_clear  (cfg_counter_clear),
    .cfg_dict_off       (cfg_dict_off),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_snapshot    (status_snapshot),
    .core_in_reset      (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Direction control
  // --------------------------------------------------------------------------

  // Directions in the order enc0, enc1, dec0, dec1
  logic [3:0]      dir_clear;
  logic [3:0]      dir_run;
  logic [3:0]      dir_stop;
  logic [3:0][5:0] dir_row_words;
  logic [3:0]      dir_running;
  logic [3:0]      dir_idle;
  logic [3:0]      stripe_start;
  logic [3:0]      gate_enable;
  logic            dict_off;
  logic [1:0]      frame_error;
  logic [1:0]      format_error;

  rlc_control u_control (
    .clk                (clk),
    .rst                (core_reset),
    .cfg_request        (cfg_request),
    .cfg_enables        (cfg_enables),
    .cfg_row_words      (cfg_row_words),
    .cfg_counter_clear  (cfg_counter_clear),
    .cfg_dict_off       (cfg_dict_off),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_snapshot    (status_snapshot),
    .core_in_reset      (core_in_reset),
    .dir_clear          (dir_clear),
    .dir_run            (dir_run),
    .dir_stop           (dir_stop),
    .dir_row_words      (dir_row_words),
    .dir_running        (dir_running),
    .dir_idle           (dir_idle),
    .stripe_start       (stripe_start),
    .frame_error        (frame_error),
    .format_error       (format_error),
    .underrun           ({pix_dec1_underrun, pix_dec0_underrun}),
    .gate_enable        (gate_enable),
    .dict_off           (dict_off)
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  logic [1:0] enc_clk;
  logic [1:0] dec_clk;

  rlc_clock_gate u_gate_enc0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (enc_clk[0])
  );

  rlc_clock_gate u_gate_enc1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (enc_clk[1])
  );

  rlc_clock_gate u_gate_dec0 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (dec_clk[0])
  );

  rlc_clock_gate u_gate_dec1 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (dec_clk[1])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  rlc_lane #(
    .SHIFTS (SHIFTS)
  ) u_lane0 (
    .enc_clk          (enc_clk[0]),
    .dec_clk          (dec_clk[0]),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .enc_dir_clear    (dir_clear[0]),
    .enc_dir_run      (dir_run[0]),
    .enc_dir_stop     (dir_stop[0]),
    .enc_row_words    (dir_row_words[0]),
    .enc_dir_running  (dir_running[0]),
    .enc_dict_off     (dict_off),
    .enc_dir_idle     (dir_idle[0]),
    .enc_stripe_start (stripe_start[0]),
    .frame_error      (frame_error[0]),
    .dec_dir_clear    (dir_clear[2]),
    .dec_dir_run      (dir_run[2]),
    .dec_dir_stop     (dir_stop[2]),
    .dec_row_words    (dir_row_words[2]),
    .dec_dir_running  (dir_running[2]),
    .dec_dir_idle     (dir_idle[2]),
    .dec_stripe_start (stripe_start[2]),
    .format_error     (format_error[0]),
    .pix_enc_tdata    (pix_enc0_tdata),
    .pix_enc_tvalid   (pix_enc0_tvalid),
    .pix_enc_tlast    (pix_enc0_tlast),
    .pix_enc_tuser    (pix_enc0_tuser),
    .pix_enc_tready   (pix_enc0_tready),
    .lnk_enc_tdata    (lnk_enc0_tdata),
    .lnk_enc_tvalid   (lnk_enc0_tvalid),
    .lnk_enc_tlast    (lnk_enc0_tlast),
    .lnk_enc_tuser    (lnk_enc0_tuser),
    .lnk_enc_tready   (lnk_enc0_tready),
    .lnk_dec_tdata    (lnk_dec0_tdata),
    .lnk_dec_tvalid   (lnk_dec0_tvalid),
    .lnk_dec_tlast    (lnk_dec0_tlast),
    .lnk_dec_tuser    (lnk_dec0_tuser),
    .lnk_dec_tready   (lnk_dec0_tready),
    .pix_dec_tdata    (pix_dec0_tdata),
    .pix_dec_tvalid   (pix_dec0_tvalid),
    .pix_dec_tlast    (pix_dec0_tlast),
    .pix_dec_tuser    (pix_dec0_tuser),
    .pix_dec_underrun (pix_dec0_underrun)
  );

  rlc_lane #(
    .SHIFTS (SHIFTS)
  ) u_lane1 (
    .enc_clk          (enc_clk[1]),
    .dec_clk          (dec_clk[1]),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .enc_dir_clear    (dir_clear[1]),
    .enc_dir_run      (dir_run[1]),
    .enc_dir_stop     (dir_stop[1]),
    .enc_row_words    (dir_row_words[1]),
    .enc_dir_running  (dir_running[1]),
    .enc_dict_off     (dict_off),
    .enc_dir_idle     (dir_idle[1]),
    .enc_stripe_start (stripe_start[1]),
    .frame_error      (frame_error[1]),
    .dec_dir_clear    (dir_clear[3]),
    .dec_dir_run      (dir_run[3]),
    .dec_dir_stop     (dir_stop[3]),
    .dec_row_words    (dir_row_words[3]),
    .dec_dir_running  (dir_running[3]),
    .dec_dir_idle     (dir_idle[3]),
    .dec_stripe_start (stripe_start[3]),
    .format_error     (format_error[1]),
    .pix_enc_tdata    (pix_enc1_tdata),
    .pix_enc_tvalid   (pix_enc1_tvalid),
    .pix_enc_tlast    (pix_enc1_tlast),
    .pix_enc_tuser    (pix_enc1_tuser),
    .pix_enc_tready   (pix_enc1_tready),
    .lnk_enc_tdata    (lnk_enc1_tdata),
    .lnk_enc_tvalid   (lnk_enc1_tvalid),
    .lnk_enc_tlast    (lnk_enc1_tlast),
    .lnk_enc_tuser    (lnk_enc1_tuser),
    .lnk_enc_tready   (lnk_enc1_tready),
    .lnk_dec_tdata    (lnk_dec1_tdata),
    .lnk_dec_tvalid   (lnk_dec1_tvalid),
    .lnk_dec_tlast    (lnk_dec1_tlast),
    .lnk_dec_tuser    (lnk_dec1_tuser),
    .lnk_dec_tready   (lnk_dec1_tready),
    .pix_dec_tdata    (pix_dec1_tdata),
    .pix_dec_tvalid   (pix_dec1_tvalid),
    .pix_dec_tlast    (pix_dec1_tlast),
    .pix_dec_tuser    (pix_dec1_tuser),
    .pix_dec_underrun (pix_dec1_underrun)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in the layout.
  assign scan_out      = '0;
  assign scan_ring_out = 1'b0;

endmodule
