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
  logic [11:0]  e4_second_low;
  logic [131:0] e4_second_high;
  logic         e4_closes;
  logic [143:0] e4_data;
  logic [5:0]   e4_length;
  logic         e4_flush;
  logic         e4_last;
  logic         e4_stripe;
  logic         e4_literal;
  logic [4:0]   fill;
  logic [6:0]   e4_total;
  logic [1:0]   e4_span;
  logic [155:0] e4_fine;
  logic         bundle_literal;

  // Only a literal (33 or 36 nibbles) reaches above nibble 2 of the
  // second token, so that part loads for a literal and once more after it
  // to return to pad nibbles. A clear marks it as loaded, because it may
  // hold anything after a reset.
  assign bundle_literal = bundle_length[5];

  always_ff @(posedge clk) begin
    if (clear) begin
      e4_valid   <= 1'b0;
      e4_literal <= 1'b1;
    end else if (!hold) begin
      e4_valid <= bundle_valid;
      if (bundle_valid) begin
        e4_literal <= bundle_literal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && bundle_valid) begin
      e4_first         <= bundle_first;
      e4_second_low    <= bundle_second[11:0];
      e4_closes        <= bundle_closes;
      e4_length        <= bundle_length;
      e4_flush         <= bundle_flush;
      e4_last          <= bundle_last;
      e4_stripe        <= bundle_stripe;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && bundle_valid && (bundle_literal || e4_literal)) begin
      e4_second_high <= bundle_second[143:12];
    end
  end

  assign e4_second = {e4_second_high, e4_second_low};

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
  logic [35:0]  e5_fine_low;
  logic [119:0] e5_fine_high;
  logic [4:0]   e5_offset;
  logic [6:0]   e5_total;
  logic         e5_flush;
  logic         e5_last;
  logic         e5_stripe;
  logic         e5_literal;
  logic [1:0]   e5_span;

  always_ff @(posedge clk) begin
    if (clear) begin
      e5_valid   <= 1'b0;
      e5_literal <= 1'b1;
    end else if (!hold) begin
      e5_valid <= e4_valid;
      if (e4_valid) begin
        e5_literal <= e4_literal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && e4_valid) begin
      e5_fine_low   <= e4_fine[35:0];
      e5_offset     <= fill;
      e5_total      <= e4_total;
      e5_flush      <= e4_flush;
      e5_last       <= e4_last;
      e5_stripe     <= e4_stripe;
      e5_span       <= e4_span;
    end
  end

  // Other bundles hold at most 6 nibbles, 9 after the nibble shift
  always_ff @(posedge clk) begin
    if (!hold && e4_valid && (e4_literal || e5_literal)) begin
      e5_fine_high <= e4_fine[155:36];
    end
  end

  assign e5_fine = {e5_fine_high, e5_fine_low};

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

  // Nibbles below the offset stay as they are in the slot. The field is
  // zero there, so an AND and an OR merge the two. A select on the slot's
  // own bits would read as an enable of each nibble, and such small sets
  // get no clock gate.
  logic [127:0] keep_bits;

  assign keep = ~(32'hffffffff << e5_offset);

  for (genvar q = 0; q < 32; q++) begin : g_keep
    assign keep_bits[4*q +: 4] = {4{keep[q]}};
  end

  // ------------------------------------------------------------------------
  // Word slots
  // ------------------------------------------------------------------------

  // The slots form a ring. Words stay where they were written, and one-hot
  // pointers mark the oldest complete word and the word being filled.
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        slot_user;
  logic [SLOTS-1:0]        head;
  logic [SLOTS-1:0]        tail;
  logic [SLOTS-1:0]        tail_next;
  logic [2:0]              words;
  logic                    user_pending;
  logic                    take;
  logic                    append;
  logic                    write_first;
  logic                    write_second;
  logic                    write_third;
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

  // Words that a bundle reaches, where they fit. When all slots hold
  // complete words, the word being filled is empty, and the ring must not
  // wrap onto the oldest word.
  assign write_first  = append && base < 4'(SLOTS);
  assign write_second = append && e5_total > 7'd32 && base < 4'(SLOTS - 1);
  assign write_third  = append && e5_total > 7'd64 && base < 4'(SLOTS - 2);

  always_comb begin
    case (complete)
      2'd1:    tail_next = {tail[SLOTS-2:0], tail[SLOTS-1]};
      2'd2:    tail_next = {tail[SLOTS-3:0], tail[SLOTS-1:SLOTS-2]};
      2'd3:    tail_next = {tail[SLOTS-4:0], tail[SLOTS-1:SLOTS-3]};
      default: tail_next = tail;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= SLOTS'(1);
      tail <= SLOTS'(1);
    end else begin
      if (take) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
      if (append) begin
        tail <= tail_next;
      end
    end
  end

  // A merge loads only the groups of 8 nibbles that the bundle reaches.
  // Nibbles below the offset keep their value, and those above the bundle
  // already hold pad once the word is started. At offset 0 the slot starts
  // a new word over stale bits, so every group loads.
  localparam int GROUPS = 4;

  logic [GROUPS-1:0] group_reached;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_reached[g] = e5_offset == 5'd0
                              || (7'(8 * g + 7) >= {2'b00, e5_offset} && 7'(8 * g) < e5_total);
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [127:0] merged;
    logic         at_first;
    logic         at_second;
    logic         at_third;

    assign at_first  = tail[i];
    assign at_second = tail[(i + SLOTS - 1) % SLOTS];
    assign at_third  = tail[(i + SLOTS - 2) % SLOTS];

    assign merged = (slot_data[i] & keep_bits) | field_first;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (write_first && at_first && group_reached[g]) begin
          slot_data[i][32*g +: 32] <= merged[32*g +: 32];
        end else if (write_second && at_second) begin
          slot_data[i][32*g +: 32] <= field_second[32*g +: 32];
        end else if (write_third && at_third) begin
          slot_data[i][32*g +: 32] <= field_third[32*g +: 32];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_first && at_first) begin
        slot_last[i] <= e5_last && e5_span == 2'd1;
      end else if (write_second && at_second) begin
        slot_last[i] <= e5_last && e5_span == 2'd2;
      end else if (write_third && at_third) begin
        slot_last[i] <= e5_last && e5_span == 2'd3;
      end
    end

    always_ff @(posedge clk) begin
      if (write_first && at_first && e5_offset == 5'd0) begin
        slot_user[i] <= user_pending || e5_stripe;
      end else if ((write_second && at_second) || (write_third && at_third)) begin
        slot_user[i] <= 1'b0;
      end
    end
  end

  // Oldest complete word
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    head_user = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      head_data = head_data | ({128{head[i]}} & slot_data[i]);
      head_last = head_last | (head[i] & slot_last[i]);
      head_user = head_user | (head[i] & slot_user[i]);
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
      out_data <= head_data;
      out_last <= head_last;
      out_user <= head_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && take && !out_load) begin
      skid_data <= head_data;
      skid_last <= head_last;
      skid_user <= head_user;
    end
  end

  assign lnk_tdata  = out_data;
  assign lnk_tvalid = out_valid;
  assign lnk_tlast  = out_last;
  assign lnk_tuser  = out_user;

  assign empty = !e4_valid && !e5_valid && words == 3'd0 && fill == 5'd0 && !out_valid && !skid_valid;

endmodule
