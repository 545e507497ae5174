// ==========================================================================
// rlc_enc_packer.sv      token packing into link words
// ==========================================================================

module rlc_enc_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         bundle_valid,
  input  logic [11:0]  bundle_first,
  input  logic [143:0] bundle_second,
  input  logic         bundle_closes,
  input  logic [5:0]   bundle_length,
  input  logic         bundle_flush,
  input  logic         bundle_last,
  input  logic         bundle_stripe,
  output logic         hold,
  output logic         empty,
  output logic [127:0] lnk_tdata,
  output logic         lnk_tvalid,
  output logic         lnk_tlast,
  output logic         lnk_tuser,
  input  logic         lnk_tready
);

  // A row that ends in a 36-nibble bundle at fill 29 to 31 leaves three
  // link words. When that row closes a stripe, its last literal skips the
  // insert and with it the stall, so the next stripe's first literal can
  // add two more in the following cycle. Five slots take both without a
  // hold, although the hold takes no credit for the word that leaves.
  localparam int SLOTS = 5;

  // ------------------------------------------------------------------------
  // E4: fill position and nibble shift
  // ------------------------------------------------------------------------

  logic         e4_valid;
  logic [11:0]  e4_first;
  logic [143:0] e4_second;
  logic         e4_closes;
  logic [143:0] e4_data;
  logic [5:0]   e4_length;
  logic         e4_flush;
  logic         e4_last;
  logic         e4_stripe;
  logic [4:0]   fill;
  logic [6:0]   e4_total;
  logic [1:0]   e4_span;
  logic [155:0] e4_fine;

  always_ff @(posedge clk) begin
    if (clear) begin
      e4_valid <= 1'b0;
    end else if (!hold) begin
      e4_valid <= bundle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && bundle_valid) begin
      e4_first  <= bundle_first;
      e4_second <= bundle_second;
      e4_closes <= bundle_closes;
      e4_length <= bundle_length;
      e4_flush  <= bundle_flush;
      e4_last   <= bundle_last;
      e4_stripe <= bundle_stripe;
    end
  end

  // A run closed by this word goes ahead of the word's own token
  assign e4_data  = e4_closes ? {e4_second[131:0], e4_first} : e4_second;
  assign e4_total = {2'b00, fill} + {1'b0, e4_length};
  assign e4_span  = e4_total[6:5] + {1'b0, e4_total[4:0] != 5'd0};
  assign e4_fine  = {12'hfff, e4_data} << {fill[1:0], 2'b00};

  // A row end starts the next row at nibble 0 of a new link word
  always_ff @(posedge clk) begin
    if (clear) begin
      fill <= '0;
    end else if (!hold && e4_valid) begin
      fill <= e4_flush ? 5'd0 : e4_total[4:0];
    end
  end

  // ------------------------------------------------------------------------
  // E5: word shift and merge
  // ------------------------------------------------------------------------

  logic         e5_valid;
  logic [155:0] e5_fine;
  logic [4:0]   e5_offset;
  logic [6:0]   e5_total;
  logic         e5_flush;
  logic         e5_last;
  logic         e5_stripe;
  logic [1:0]   e5_span;

  always_ff @(posedge clk) begin
    if (clear) begin
      e5_valid <= 1'b0;
    end else if (!hold) begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && e4_valid) begin
      e5_fine   <= e4_fine;
      e5_offset <= fill;
      e5_total  <= e4_total;
      e5_flush  <= e4_flush;
      e5_last   <= e4_last;
      e5_stripe <= e4_stripe;
      e5_span   <= e4_span;
    end
  end

  // Nibbles above the tokens are pad nibbles (1111) from here on
  logic [271:0] field;
  logic [127:0] field_first;
  logic [127:0] field_second;
  logic [127:0] field_third;
  logic [31:0]  keep;

  assign field        = {{116{1'b1}}, e5_fine} << {e5_offset[4:2], 4'b0000};
  assign field_first  = field[127:0];
  assign field_second = field[255:128];
  assign field_third  = {{112{1'b1}}, field[271:256]};

  // Nibbles below the offset stay as they are in the slot
  assign keep = ~(32'hffffffff << e5_offset);

  // ------------------------------------------------------------------------
  // Word slots
  // ------------------------------------------------------------------------

  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        slot_user;
  logic [2:0]              words;
  logic                    user_pending;
  logic                    take;
  logic                    append;
  logic [3:0]              base;
  logic [1:0]              complete;
  logic [3:0]              words_next;
  logic [1:0]              span_next;
  logic [3:0]              need_next;
  logic                    skid_valid;

  assign take     = words != 3'd0 && !skid_valid;
  assign append   = e5_valid && !hold;
  assign base     = {1'b0, words} - {3'b000, take};
  assign complete = e5_flush ? e5_span : e5_total[6:5];

  assign words_next = append ? base + {2'b00, complete} : base;

  // Slot i after the oldest word has left
  logic [SLOTS-1:0][127:0] moved_data;
  logic [SLOTS-1:0]        moved_last;
  logic [SLOTS-1:0]        moved_user;

  for (genvar i = 0; i < SLOTS; i++) begin : g_moved
    if (i < SLOTS - 1) begin : g_inner
      assign moved_data[i] = take ? slot_data[i+1] : slot_data[i];
      assign moved_last[i] = take ? slot_last[i+1] : slot_last[i];
      assign moved_user[i] = take ? slot_user[i+1] : slot_user[i];
    end else begin : g_top
      assign moved_data[i] = slot_data[i];
      assign moved_last[i] = slot_last[i];
      assign moved_user[i] = slot_user[i];
    end
  end

  // Writes beyond the last word of a bundle land in unused slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [127:0] merged;
    logic [3:0]   place;

    assign place = 4'(i) - base;

    for (genvar q = 0; q < 32; q++) begin : g_nibble
      assign merged[4*q +: 4] = keep[q] ? moved_data[i][4*q +: 4] : field_first[4*q +: 4];
    end

    always_ff @(posedge clk) begin
      if (append && place == 4'd0) begin
        slot_data[i] <= merged;
      end else if (append && place == 4'd1) begin
        slot_data[i] <= field_second;
      end else if (append && place == 4'd2) begin
        slot_data[i] <= field_third;
      end else begin
        slot_data[i] <= moved_data[i];
      end
    end

    always_ff @(posedge clk) begin
      if (append && place <= 4'd2) begin
        slot_last[i] <= e5_last && place == {2'b00, e5_span} - 4'd1;
      end else begin
        slot_last[i] <= moved_last[i];
      end
    end

    always_ff @(posedge clk) begin
      if (append && place == 4'd0 && e5_offset == 5'd0) begin
        slot_user[i] <= user_pending || e5_stripe;
      end else if (append && (place == 4'd1 || place == 4'd2)) begin
        slot_user[i] <= 1'b0;
      end else begin
        slot_user[i] <= moved_user[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      words <= '0;
    end else begin
      words <= words_next[2:0];
    end
  end

  // A stripe's first bundle can be empty when it opens a run
  always_ff @(posedge clk) begin
    if (clear) begin
      user_pending <= 1'b0;
    end else if (append) begin
      user_pending <= (user_pending || e5_stripe) && !(e5_offset == 5'd0 && e5_total != 7'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Hold
  // ------------------------------------------------------------------------

  // Stop E3 to E5 for a cycle when the next bundle might not fit, taking
  // no credit for the word that may leave in that cycle.
  always_comb begin
    if (hold) begin
      span_next = e5_valid ? e5_span : 2'd0;
    end else begin
      span_next = e4_valid ? e4_span : 2'd0;
    end
  end

  assign need_next = words_next + {2'b00, span_next};

  always_ff @(posedge clk) begin
    if (clear) begin
      hold <= 1'b0;
    end else begin
      hold <= need_next > 4'(SLOTS);
    end
  end

  // ------------------------------------------------------------------------
  // E6: output skid buffer
  // ------------------------------------------------------------------------

  logic         out_load;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_user;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_user;

  // lnk_tready reaches only these load enables
  assign out_load = !out_valid || lnk_tready;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid ? !out_load : take && !out_load;
    end
  end

  // The port keeps the last word sent while tvalid is low
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_last <= 1'b0;
      out_user <= 1'b0;
    end else if (out_load && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
      out_user <= skid_user;
    end else if (out_load && take) begin
      out_data <= slot_data[0];
      out_last <= slot_last[0];
      out_user <= slot_user[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && take && !out_load) begin
      skid_data <= slot_data[0];
      skid_last <= slot_last[0];
      skid_user <= slot_user[0];
    end
  end

  assign lnk_tdata  = out_data;
  assign lnk_tvalid = out_valid;
  assign lnk_tlast  = out_last;
  assign lnk_tuser  = out_user;

  assign empty = !e4_valid && !e5_valid && words == 3'd0 && fill == 5'd0 && !out_valid && !skid_valid;

endmodule
