// ==========================================================================
// rlc_dec_parser_1_4.sv  decoder parser of release 1.4, kept for proofs
// ==========================================================================

module rlc_dec_parser_1_4 #(
  parameter int SHIFTS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         dir_run,
  input  logic         dir_stop,
  input  logic [5:0]   row_words,

  input  logic [127:0] lnk_tdata,
  input  logic         lnk_tvalid,
  input  logic         lnk_tlast,
  input  logic         lnk_tuser,
  output logic         lnk_tready,

  input  logic [2:0]   queue_level,
  input  logic         word_issued,
  input  logic         core_empty,
  output logic         token_valid,
  output logic [1:0]   token_kind,
  output logic [9:0]   token_fields,
  output logic [127:0] token_word,
  output logic         token_error,
  output logic         token_row_last,
  output logic         token_stripe_first,

  output logic         input_closed,
  output logic         parser_empty
);

  localparam int HALF = SHIFTS / 2;

  // A row start is taken only when at most this many words of earlier
  // rows are still to issue, which bounds the row latency.
  localparam logic [5:0] OWED_WORDS_MAX = 6'd6;

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_COPY    = 2'd1;
  localparam logic [1:0] KIND_DICT    = 2'd2;
  localparam logic [1:0] KIND_LITERAL = 2'd3;

  localparam logic [1:0] MODE_WAIT  = 2'd0;
  localparam logic [1:0] MODE_PARSE = 2'd1;
  localparam logic [1:0] MODE_DROP  = 2'd2;

  // ------------------------------------------------------------------------
  // D0 link word store
  // ------------------------------------------------------------------------

  // Four words in a ring, addressed by the low bits of the word number.
  // The parse position marks the oldest word still needed, because D2
  // extracts from the word that D1 read one cycle earlier.
  logic [127:0] store_data [4];
  logic [3:0]   store_last;
  logic [3:0]   store_user;
  logic [2:0]   fill_word;
  logic [2:0]   parse_word;

  logic         transfer;
  logic [2:0]   fill_word_next;
  logic [2:0]   stored_next;
  logic         row_open_in;
  logic         row_open_in_next;
  logic         stripe_seen;
  logic         closing;
  logic         row_start_in;
  logic         row_start_taken;
  logic [5:0]   owed_words;
  logic [5:0]   owed_words_left;
  logic         pipeline_quiet;
  logic         start_allowed;

  assign transfer       = lnk_tvalid & lnk_tready;
  assign fill_word_next = fill_word + {2'b00, transfer};
  assign stored_next    = fill_word_next - parse_word;

  // Load on tready alone, so the port sees a plain load enable. A word
  // that is not transferred lands in a free slot and is never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (lnk_tready && fill_word[1:0] == 2'(i)) begin
        store_data[i] <= lnk_tdata;
        store_last[i] <= lnk_tlast;
        store_user[i] <= lnk_tuser;
      end
    end
  end

  // Port tvalid, tlast and tuser reach tready through logic, which the
  // port budget allows for tready alone. A stop closes the input after the
  // word with tlast, or at once with no row open.
  assign row_open_in_next = transfer ? (!lnk_tlast && (lnk_tuser || stripe_seen)) : row_open_in;
  assign closing          = dir_stop && !row_open_in_next;

  // Output words owed to the rows taken so far. A row start adds its words
  // one cycle late, to keep the adder off the port path, and shuts the
  // gate meanwhile. The count restarts from an empty pipeline, so that a
  // miscount on a broken stream cannot stall the input.
  assign row_start_in    = transfer && (lnk_tuser || (stripe_seen && !row_open_in));
  assign owed_words_left = pipeline_quiet || owed_words == 6'd0 ? 6'd0 :
                           owed_words - {5'd0, word_issued};
  assign start_allowed   = !row_start_in && !row_start_taken && owed_words_left <= OWED_WORDS_MAX;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_word       <= '0;
      row_open_in     <= 1'b0;
      stripe_seen     <= 1'b0;
      row_start_taken <= 1'b0;
      owed_words      <= '0;
      pipeline_quiet  <= 1'b1;
      input_closed    <= 1'b0;
      lnk_tready      <= 1'b0;
    end else begin
      fill_word       <= fill_word_next;
      row_open_in     <= row_open_in_next;
      stripe_seen     <= stripe_seen || (transfer && lnk_tuser);
      row_start_taken <= row_start_in;
      owed_words      <= owed_words_left + (row_start_taken ? row_words : 6'd0);
      pipeline_quiet  <= parser_empty && core_empty;
      input_closed    <= input_closed || closing;
      lnk_tready      <= dir_run && !input_closed && !closing && stored_next < 3'd4 &&
                         (row_open_in_next || start_allowed);
    end
  end

  // ------------------------------------------------------------------------
  // D1 pointer loop
  // ------------------------------------------------------------------------

  logic [1:0]   mode;
  logic [4:0]   parse_nibble;
  logic [4:0]   row_less;
  logic         skip_user;
  logic         broken_row_open;
  logic         d2_valid;

  // The pointer is also held one-hot, word slot and nibble, so that the
  // opcode read is an AND-OR and not a binary mux on the loop.
  logic [3:0]   slot_select;
  logic [31:0]  nibble_select;
  logic [2:0]   available;
  logic [127:0] current;
  logic [7:0]   following;
  logic [135:0] view;
  logic [11:0]  head;
  logic         current_last;
  logic         current_user;
  logic         following_last;
  logic         following_user;

  assign available = fill_word - parse_word;

  always_comb begin
    current        = '0;
    following      = '0;
    current_last   = 1'b0;
    current_user   = 1'b0;
    following_last = 1'b0;
    following_user = 1'b0;
    for (int i = 0; i < 4; i++) begin
      current        = current | ({128{slot_select[i]}} & store_data[i]);
      following      = following | ({8{slot_select[(i + 3) % 4]}} & store_data[i][7:0]);
      current_last   = current_last | (slot_select[i] & store_last[i]);
      current_user   = current_user | (slot_select[i] & store_user[i]);
      following_last = following_last | (slot_select[(i + 3) % 4] & store_last[i]);
      following_user = following_user | (slot_select[(i + 3) % 4] & store_user[i]);
    end
  end

  assign view = {following, current};

  always_comb begin
    head = '0;
    for (int i = 0; i < 32; i++) begin
      head = head | ({12{nibble_select[i]}} & view[4*i +: 12]);
    end
  end

  // Candidates from the registers alone, so that the loop only selects.
  // A copy or dict token spans two words from nibble 30, a literal always.
  logic       wide;
  logic [7:0] next_short;
  logic [7:0] next_literal;
  logic [2:0] after_short;
  logic [2:0] after_literal;
  logic       ready_short;
  logic       ready_literal;
  logic       ready_single;
  logic       single_left;
  logic [4:0] row_less_single;
  logic       row_first;

  assign wide            = nibble_select[30] || nibble_select[31];
  assign next_short      = {parse_word, parse_nibble} + 8'd3;
  assign next_literal    = {parse_word, parse_nibble} + 8'd33;
  assign after_short     = parse_word + {2'b00, wide} + 3'd1;
  assign after_literal   = parse_word + 3'd2;
  assign ready_single    = available != 3'd0;
  assign ready_short     = ready_single && (!wide || available > 3'd1 || current_last);
  assign ready_literal   = ready_single && (available > 3'd1 || current_last);
  assign single_left     = row_less == 5'd0;
  assign row_less_single = row_less - 5'd1;
  assign row_first       = {1'b0, row_less} == row_words - 6'd1;

  // Opcode and row count
  logic        is_copy;
  logic        is_dict;
  logic        is_literal;
  logic        reserved;
  logic [4:0]  run;
  logic        completes;
  logic        ready;
  logic [7:0]  next_pointer;
  logic [31:0] next_select;
  logic [4:0]  next_row_less;

  assign is_copy    = head[3:2] == 2'b00;
  assign is_dict    = head[3:2] == 2'b01;
  assign is_literal = head[3:0] == 4'b1000;
  assign reserved   = head[3] && !is_literal;
  assign run        = head[11:7];
  assign completes  = is_copy ? run == row_less : !reserved && single_left;

  // A reserved opcode only needs its own word: it is rejected and the
  // pointer holds.
  assign ready = reserved ? ready_single : (is_literal ? ready_literal : ready_short);

  always_comb begin
    if (is_literal) begin
      next_pointer  = completes ? {after_literal, 5'd0} : next_literal;
      next_select   = {nibble_select[30:0], nibble_select[31]};
      next_row_less = row_less_single;
    end else begin
      next_pointer  = completes ? {after_short, 5'd0} : next_short;
      next_select   = {nibble_select[28:0], nibble_select[31:29]};
      next_row_less = is_copy ? row_less - run - 5'd1 : row_less_single;
    end
    if (completes) begin
      next_select   = 32'd1;
      next_row_less = row_words[4:0] - 5'd1;
    end
  end

  // Format checks
  logic              spans;
  logic              end_last;
  logic              ends_word;
  logic signed [4:0] shift;
  logic              shift_bad;
  logic              user_at_start;
  logic              fault_before;
  logic              long_row;
  logic              short_row;
  logic              room;
  logic              blank_due;

  assign spans         = is_literal || (!reserved && wide);
  assign end_last      = spans ? following_last : current_last;
  assign ends_word     = is_literal ? nibble_select[31] : nibble_select[29];
  assign shift         = {head[6:4], head[1:0]};
  assign shift_bad     = is_copy && (int'(shift) < -HALF || int'(shift) > HALF - 1);
  assign user_at_start = nibble_select[0] && !row_first && current_user;

  // A token is rejected before it issues when its opcode or fields are
  // bad, when it crosses a word with tlast or into a word with tuser, or
  // when it starts a word with tuser inside a row. A token that runs past
  // a word with tlast is rejected without waiting for the next word,
  // which may be held back as a row start.
  assign fault_before = reserved || shift_bad || (is_copy && run > row_less) || user_at_start ||
                        (spans && (current_last || following_user));

  // The row ends early or late: the token issues, then the error follows
  assign long_row  = completes && !end_last;
  assign short_row = !completes && ends_word && end_last;

  assign room      = {1'b0, queue_level} + {3'b000, d2_valid} < 4'd4;
  assign blank_due = mode == MODE_DROP && current_last && !broken_row_open;

  // Next state
  logic       produce;
  logic [1:0] push_kind;
  logic       push_error;
  logic       push_row_last;
  logic       push_stripe_first;

  always_comb begin
    produce           = 1'b0;
    push_kind         = KIND_NONE;
    push_error        = 1'b0;
    push_row_last     = 1'b0;
    push_stripe_first = 1'b0;
    if (mode == MODE_PARSE) begin
      produce           = ready && room;
      push_stripe_first = row_first && current_user;
      if (fault_before) begin
        push_error = 1'b1;
      end else begin
        push_kind     = is_copy ? KIND_COPY : (is_dict ? KIND_DICT : KIND_LITERAL);
        push_error    = long_row || short_row;
        push_row_last = completes;
      end
    end else if (available != 3'd0 && !(current_user && !skip_user)) begin
      produce = blank_due && room;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode            <= MODE_WAIT;
      parse_word      <= '0;
      parse_nibble    <= '0;
      slot_select     <= 4'd1;
      nibble_select   <= 32'd1;
      row_less        <= '0;
      skip_user       <= 1'b0;
      broken_row_open <= 1'b0;
      d2_valid        <= 1'b0;
    end else begin
      d2_valid <= produce;
      if (mode == MODE_PARSE) begin

        // Parse one token
        if (ready && room) begin
          if (fault_before) begin
            mode            <= MODE_DROP;
            skip_user       <= !user_at_start;
            broken_row_open <= 1'b1;
          end else begin
            {parse_word, parse_nibble} <= next_pointer;
            slot_select                <= 4'd1 << next_pointer[6:5];
            nibble_select              <= next_select;
            row_less                   <= next_row_less;
            if (long_row || short_row) begin
              mode            <= MODE_DROP;
              skip_user       <= 1'b0;
              broken_row_open <= long_row;
            end
          end
        end

      // Drop words up to the next stripe start
      end else if (available != 3'd0) begin
        if (current_user && !skip_user) begin
          mode          <= MODE_PARSE;
          parse_nibble  <= '0;
          nibble_select <= 32'd1;
          row_less      <= row_words[4:0] - 5'd1;
        end else if (room || !blank_due) begin
          parse_word  <= parse_word + 3'd1;
          slot_select <= {slot_select[2:0], slot_select[3]};
          skip_user   <= 1'b0;
          if (current_last) begin
            broken_row_open <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // D2 token extraction
  // ------------------------------------------------------------------------

  logic [1:0] d2_slot;
  logic [4:0] d2_nibble;

  always_ff @(posedge clk) begin
    if (produce) begin
      token_kind         <= push_kind;
      token_fields       <= {head[11:4], head[1:0]};
      token_error        <= push_error;
      token_row_last     <= push_row_last;
      token_stripe_first <= push_stripe_first;
      d2_slot            <= parse_word[1:0];
      d2_nibble          <= parse_nibble;
    end
  end

  // The literal word is nibbles 1 to 32 of the token
  assign token_word = 128'({store_data[d2_slot + 2'd1], store_data[d2_slot][127:4]} >> {d2_nibble, 2'b00});

  assign token_valid  = d2_valid;
  assign parser_empty = available == 3'd0 && !d2_valid;

endmodule
