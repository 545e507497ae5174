// ============================================================================
// power_words.sv                 record of the slice's output transfers
// ============================================================================

module rlc_power_words (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] lnk_enc0_tdata,
  input logic         lnk_enc0_tvalid,
  input logic         lnk_enc0_tlast,
  input logic         lnk_enc0_tuser,
  input logic         lnk_enc0_tready,
  input logic [127:0] lnk_enc1_tdata,
  input logic         lnk_enc1_tvalid,
  input logic         lnk_enc1_tlast,
  input logic         lnk_enc1_tuser,
  input logic         lnk_enc1_tready,
  input logic [127:0] pix_dec0_tdata,
  input logic         pix_dec0_tvalid,
  input logic         pix_dec0_tlast,
  input logic         pix_dec0_tuser,
  input logic [127:0] pix_dec1_tdata,
  input logic         pix_dec1_tvalid,
  input logic         pix_dec1_tlast,
  input logic         pix_dec1_tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  // Each line holds the stream, its word count, the clk cycle and the
  // word, and the last line the count of each stream, so that a run without
  // transfers still leaves a file. A run without +power_words writes nothing.
  int     file = 0;
  string  path;
  longint cycle = 0;
  int     words [4] = '{0, 0, 0, 0};

  initial begin
    if ($value$plusargs("power_words=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "power_words: cannot write %s", path);
    end
  end

  task automatic record(input int stream, input string name, input logic last, input logic user,
                        input logic [127:0] data);
    $fwrite(file, "%s %0d %0d %b %b %h\n", name, words[stream], cycle, last, user, data);
    words[stream]++;
  endtask

  // Sampled at the port clock edge, before any output of this edge moves.
  // Transfers count only while the core reset is released, since before
  // the reset has acted a timed run's output registers can hold unknown
  // values from timing checks at start-up.
  always @(posedge clk) begin
    if (file != 0 && rst_n === 1'b1) begin
      if (lnk_enc0_tvalid !== 1'b0 && lnk_enc0_tready === 1'b1)
        record(0, "lnk_enc0", lnk_enc0_tlast, lnk_enc0_tuser, lnk_enc0_tdata);
      if (lnk_enc1_tvalid !== 1'b0 && lnk_enc1_tready === 1'b1)
        record(1, "lnk_enc1", lnk_enc1_tlast, lnk_enc1_tuser, lnk_enc1_tdata);
      if (pix_dec0_tvalid !== 1'b0)
        record(2, "pix_dec0", pix_dec0_tlast, pix_dec0_tuser, pix_dec0_tdata);
      if (pix_dec1_tvalid !== 1'b0)
        record(3, "pix_dec1", pix_dec1_tlast, pix_dec1_tuser, pix_dec1_tdata);
    end
    cycle++;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end lnk_enc0 %0d lnk_enc1 %0d pix_dec0 %0d pix_dec1 %0d\n",
              words[0], words[1], words[2], words[3]);
      $fclose(file);
    end
  end

endmodule

// Output transfers, so that runs of one test can be compared word by word
bind rlc_slice rlc_power_words words (
  .clk             (clk),
  .rst_n           (rst_n),
  .lnk_enc0_tdata  (lnk_enc0_tdata),
  .lnk_enc0_tvalid (lnk_enc0_tvalid),
  .lnk_enc0_tlast  (lnk_enc0_tlast),
  .lnk_enc0_tuser  (lnk_enc0_tuser),
  .lnk_enc0_tready (lnk_enc0_tready),
  .lnk_enc1_tdata  (lnk_enc1_tdata),
  .lnk_enc1_tvalid (lnk_enc1_tvalid),
  .lnk_enc1_tlast  (lnk_enc1_tlast),
  .lnk_enc1_tuser  (lnk_enc1_tuser),
  .lnk_enc1_tready (lnk_enc1_tready),
  .pix_dec0_tdata  (pix_dec0_tdata),
  .pix_dec0_tvalid (pix_dec0_tvalid),
  .pix_dec0_tlast  (pix_dec0_tlast),
  .pix_dec0_tuser  (pix_dec0_tuser),
  .pix_dec1_tdata  (pix_dec1_tdata),
  .pix_dec1_tvalid (pix_dec1_tvalid),
  .pix_dec1_tlast  (pix_dec1_tlast),
  .pix_dec1_tuser  (pix_dec1_tuser)
);

