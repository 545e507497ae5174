// ==========================================================================
// rlc_dec.sv             lane decoder, link words to pixel words
// ==========================================================================

module rlc_dec #(
  parameter int SHIFTS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         dir_clear,
  input  logic         dir_run,
  input  logic         dir_stop,
  input  logic [5:0]   row_words,
  output logic         dir_idle,
  output logic         format_error,

  input  logic [127:0] lnk_tdata,
  input  logic         lnk_tvalid,
  input  logic         lnk_tlast,
  input  logic         lnk_tuser,
  output logic         lnk_tready,

  output logic [127:0] pix_tdata,
  output logic         pix_tvalid,
  output logic         pix_tlast,
  output logic         pix_tuser,
  output logic         pix_underrun,

  output logic         hist_read_enable,
  output logic [5:0]   hist_read_address,
  input  logic [127:0] hist_read_data,
  output logic         hist_write_enable,
  output logic [5:0]   hist_write_address,
  output logic [127:0] hist_write_data,

  output logic         dict_enable,
  output logic         dict_write,
  output logic [7:0]   dict_address,
  output logic [127:0] dict_write_data,
  output logic         dict_clear,
  input  logic [127:0] dict_read_data
);

  // The clear state resets the decoder, all but the last word on the
  // pixel port, which holds until the core reset
  logic clear;

  assign clear = rst || dir_clear;

  // ------------------------------------------------------------------------
  // Parser
  // ------------------------------------------------------------------------

  logic [2:0]   queue_level;
  logic         word_sending;
  logic         core_empty;
  logic         token_valid;
  logic [1:0]   token_kind;
  logic [9:0]   token_fields;
  logic [127:0] token_word;
  logic         token_error;
  logic         token_row_last;
  logic         token_stripe_first;
  logic         input_closed;
  logic         parser_empty;

  rlc_dec_parser #(
    .SHIFTS (SHIFTS)
  ) u_parser (
    .clk                (clk),
    .rst                (clear),
    .dir_run            (dir_run),
    .dir_stop           (dir_stop),
    .row_words          (row_words),
    .lnk_tdata          (lnk_tdata),
    .lnk_tvalid         (lnk_tvalid),
    .lnk_tlast          (lnk_tlast),
    .lnk_tuser          (lnk_tuser),
    .lnk_tready         (lnk_tready),
    .queue_level        (queue_level),
    .word_sending       (word_sending),
    .token_valid        (token_valid),
    .token_kind         (token_kind),
    .token_fields       (token_fields),
    .token_word         (token_word),
    .token_error        (token_error),
    .token_row_last     (token_row_last),
    .token_stripe_first (token_stripe_first),
    .input_closed       (input_closed),
    .parser_empty       (parser_empty)
  );

  // ------------------------------------------------------------------------
  // Queue, issue, history window and output
  // ------------------------------------------------------------------------

  logic         core_clear;
  logic [127:0] head_word;
  logic [7:0]   head_hash;

  rlc_dec_core #(
    .SHIFTS (SHIFTS)
  ) u_core (
    .clk                (clk),
    .rst                (clear),
    .core_reset         (rst),
    .row_words          (row_words),
    .token_valid        (token_valid),
    .token_kind         (token_kind),
    .token_fields       (token_fields),
    .token_word         (token_word),
    .token_error        (token_error),
    .token_row_last     (token_row_last),
    .token_stripe_first (token_stripe_first),
    .queue_level        (queue_level),
    .head_word          (head_word),
    .head_hash          (head_hash),
    .pix_tdata          (pix_tdata),
    .pix_tvalid         (pix_tvalid),
    .pix_tlast          (pix_tlast),
    .pix_tuser          (pix_tuser),
    .pix_underrun       (pix_underrun),
    .format_error       (format_error),
    .hist_read_enable   (hist_read_enable),
    .hist_read_address  (hist_read_address),
    .hist_read_data     (hist_read_data),
    .hist_write_enable  (hist_write_enable),
    .hist_write_address (hist_write_address),
    .hist_write_data    (hist_write_data),
    .dict_enable        (dict_enable),
    .dict_write         (dict_write),
    .dict_address       (dict_address),
    .dict_write_data    (dict_write_data),
    .dict_clear         (core_clear),
    .dict_read_data     (dict_read_data),
    .word_sending       (word_sending),
    .core_empty         (core_empty)
  );

  // Insert address of the literal at the head of the queue
  rlc_hash u_hash (
    .word  (head_word),
    .index (head_hash)
  );

  assign dict_clear = dir_clear || core_clear;

  // Idle once the input is closed and the last row is out
  assign dir_idle = input_closed && parser_empty && core_empty;

endmodule
