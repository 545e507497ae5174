// ============================================================================
// compare_operands.sv            record of the copy-compare inputs
// ============================================================================

// Both encoder lanes write into one file, so it is opened once here.
package rlc_compare_operands_file;

  // A flag marks the open, because a descriptor has its top bit set and
  // reads as a negative int.
  bit    opened = 1'b0;
  int    file   = 0;
  int    users  = 0;
  string path;

  function automatic int open();
    if (!opened) begin
      opened = 1'b1;
      if ($value$plusargs("compare_operands=%s", path)) begin
        file = $fopen(path, "w");
        if (file == 0)
          $fatal(1, "compare_operands: cannot write %s", path);
      end
    end
    if (file != 0)
      users++;
    return file;
  endfunction

  function automatic void close();
    users--;
    if (users == 0)
      $fclose(file);
  endfunction

endpackage

module rlc_compare_operands #(
  parameter int SHIFTS = 32
) (
  input logic                  clk,
  input logic                  window_shift,
  input logic [127:0]          word,
  input logic [4*SHIFTS+123:0] view,
  input logic                  zero_low,
  input logic                  zero_mid,
  input logic                  zero_high
);

  // Each line holds the lane, the E2 word, the view of the previous row and
  // the three zero flags, and the lane's last line its word count, so that
  // a cut-off file can be told from a finished one. A run without
  // +compare_operands writes nothing.
  int     file;
  longint words = 0;

  initial begin
    file = rlc_compare_operands_file::open();
  end

  // Sampled at the edge that ends the word's E2 cycle, before the window moves
  always @(posedge clk) begin
    if (file != 0 && window_shift === 1'b1) begin
      $fwrite(file, "%m %h %h %h %h %h\n", word, view, zero_low, zero_mid, zero_high);
      words++;
    end
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %m words %0d\n", words);
      rlc_compare_operands_file::close();
    end
  end

endmodule

// Every encoder lane
bind rlc_enc_match rlc_compare_operands #(
  .SHIFTS (SHIFTS)
) u_compare_operands (
  .clk          (clk),
  .window_shift (window_shift),
  .word         (word),
  .view         (view),
  .zero_low     (zero_low),
  .zero_mid     (zero_mid),
  .zero_high    (zero_high)
);
