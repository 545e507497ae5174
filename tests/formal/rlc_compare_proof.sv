// ============================================================================
// rlc_compare_proof.sv           release 1.3 and present copy compares side by side
// ============================================================================

module rlc_compare_proof #(
  parameter int SHIFTS = 32
) (
  input  logic              clk,
  input  logic              clear,
  input  logic              window_shift,
  input  logic [127:0]      word,
  input  logic [7:0]        index,
  input  logic              zero_low,
  input  logic              zero_mid,
  input  logic              zero_high,
  input  logic [127:0]      history_data,
  input  logic [127:0]      dictionary_data,
  input  logic              dictionary_valid,
  input  logic [127:0]      inserted_word,
  input  logic [7:0]        inserted_index,
  output logic [SHIFTS-1:0] match_old,
  output logic [SHIFTS-1:0] match_new,
  output logic [3:0]        flags_old,
  output logic [3:0]        flags_new
);

  rlc_enc_match_1_3 #(
    .SHIFTS (SHIFTS)
  ) u_old (
    .clk                 (clk),
    .clear               (clear),
    .window_shift        (window_shift),
    .word                (word),
    .index               (index),
    .zero_low            (zero_low),
    .zero_mid            (zero_mid),
    .zero_high           (zero_high),
    .history_data        (history_data),
    .dictionary_data     (dictionary_data),
    .dictionary_valid    (dictionary_valid),
    .inserted_word       (inserted_word),
    .inserted_index      (inserted_index),
    .match               (match_old),
    .any_match           (flags_old[0]),
    .dictionary_hit      (flags_old[1]),
    .inserted_equal      (flags_old[2]),
    .inserted_same_index (flags_old[3])
  );

  rlc_enc_match #(
    .SHIFTS (SHIFTS)
  ) u_new (
    .clk                 (clk),
    .clear               (clear),
    .window_shift        (window_shift),
    .word                (word),
    .index               (index),
    .zero_low            (zero_low),
    .zero_mid            (zero_mid),
    .zero_high           (zero_high),
    .history_data        (history_data),
    .dictionary_data     (dictionary_data),
    .dictionary_valid    (dictionary_valid),
    .inserted_word       (inserted_word),
    .inserted_index      (inserted_index),
    .match               (match_new),
    .any_match           (flags_new[0]),
    .dictionary_hit      (flags_new[1]),
    .inserted_equal      (flags_new[2]),
    .inserted_same_index (flags_new[3])
  );

endmodule
