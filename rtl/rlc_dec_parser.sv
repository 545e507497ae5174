// ==========================================================================
// rlc_dec_parser.sv      decoder link input and token parser
// ==========================================================================

module rlc_dec_parser #(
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
  input  logic         word_sending,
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
  // rows remain to be sent, when those words can all be sent in time for
  // the new row's first word to follow within the latency bound, and when
  // the parser reaches the new row's first token in time.
  localparam logic [8:0] UNSENT_MAX = 9'd7;
  localparam logic [8:0] FINISH_MAX = 9'd8;
  localparam logic [8:0] LATE_MAX   = 9'd2;

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_COPY    = 2'd1;
  localparam logic [1:0] KIND_DICT    = 2'd2;
  localparam logic [1:0] KIND_LITERAL = 2'd3;

  localparam logic [1:0] MODE_WAIT  = 2'd0;
  localparam logic [1:0] MODE_PARSE = 2'd1;
  localparam logic [1:0] MODE_DROP  = 2'd2;

  // Parser state read by the input logic
  logic [1:0]  mode;
  logic [4:0]  row_less;
  logic        row_first;
  logic        skip_user;
  logic        produce_kept;
  logic        produce_row_start;
  logic [5:0]  produce_words;
  logic [8:0]  adjust_words;
  logic        row_cancel;
  logic        d2_invalid;
  logic        d2_row_last;
  logic        parsing;
  logic        wide;
  logic        is_literal;
  logic        completes;
  logic        fault_before;
  logic        user_at_start;
  logic        room;
  logic        blank_due;
  logic [2:0]  skip_words;
  logic        broken_row_open;
  logic        current_last;
  logic        push_row_last;
  logic [31:0] nibble_select;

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
  logic         row_open_in;
  logic         row_open_in_next;
  logic         stripe_seen;
  logic         row_start_in;
  logic         row_start_taken;

  assign transfer       = lnk_tvalid & lnk_tready;
  assign fill_word_next = fill_word + {2'b00, transfer};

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

  // Stored words
  logic [2:0] available;
  logic [3:0] slot_stored;
  logic [3:0] slot_newest;
  logic [3:0] slot_parse;
  logic       stored_last_early;
  logic       stored_last_any;
  logic       stored_user_ahead;

  assign available = fill_word - parse_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_stored[i] = {1'b0, 2'(2'(i) - parse_word[1:0])} < available;
      slot_newest[i] = available != 3'd0 && 2'(i) == 2'(fill_word[1:0] - 2'd1);
      slot_parse[i]  = 2'(i) == parse_word[1:0];
    end
  end

  // A word with tlast other than the newest means that the stored words
  // hold more than the row being parsed. A stored word with tuser that the
  // drop does not skip ends the drop.
  assign stored_last_early = |(store_last & slot_stored & ~slot_newest);
  assign stored_last_any   = |(store_last & slot_stored);
  assign stored_user_ahead = |(store_user & slot_stored & ~(slot_parse & {4{skip_user}}));

  // ------------------------------------------------------------------------
  // Input stop
  // ------------------------------------------------------------------------

  // Port tvalid, tlast and tuser reach tready through logic, which the
  // port budget allows for tready alone. A stop closes the input after the
  // word with tlast, or at once with no row open. While the parser drops
  // input and no stored word with tuser ends the drop, every word taken is
  // dropped, so no row is open.
  logic dropping;
  logic stop_open;
  logic stop_open_next;
  logic closing;

  assign dropping         = mode != MODE_PARSE && !stored_user_ahead;
  assign row_open_in_next = transfer ? (!lnk_tlast && (lnk_tuser || stripe_seen)) : row_open_in;
  assign stop_open        = row_open_in && !dropping;
  assign stop_open_next   = transfer ? (!lnk_tlast && (lnk_tuser || (stripe_seen && !dropping))) : stop_open;
  assign closing          = dir_stop && !stop_open_next;

  // ------------------------------------------------------------------------
  // Row start gate
  // ------------------------------------------------------------------------

  // Words owed to the rows taken so far, counted down as they enter the
  // output register. A row start adds its words one cycle late, to keep
  // the adder off the port path, and shuts the gate meanwhile. A dropped
  // row that a stripe start cuts off sends nothing, so its words are
  // taken back.
  logic [8:0] unsent;
  logic [8:0] unsent_next;
  logic [8:0] unsent_after;

  assign unsent_after = unsent - {8'd0, word_sending};
  assign unsent_next  = unsent_after + (row_start_taken ? {3'd0, row_words} : 9'd0) -
                        (row_cancel ? {3'd0, row_words} : 9'd0);

  // Cycles from now to the last word of the tokens produced so far. A
  // token produced now sends its first word 5 cycles later at the earliest,
  // and its words follow each other. A row's first token of one word waits
  // a cycle more, unless it completes the row.
  logic [8:0] finish;
  logic [8:0] finish_base;
  logic [8:0] finish_plain;
  logic [8:0] finish_wait;
  logic       first_waits;
  logic [8:0] finish_next;
  assign finish_base  = finish + adjust_words;
  assign finish_plain = finish_base > 9'd4 ? finish_base : 9'd4;
  assign finish_wait  = finish_base > 9'd5 ? finish_base : 9'd5;
  assign first_waits  = produce_row_start && produce_words == 6'd1 && !push_row_last;

  always_comb begin
    if (produce_kept) begin
      finish_next = (first_waits ? finish_wait : finish_plain) + {3'd0, produce_words} - 9'd1;
    end else begin
      finish_next = finish_base == 9'd0 ? 9'd0 : finish_base - 9'd1;
    end
  end

  // A row start may follow when the words of earlier rows still unsent
  // after the next edge are at most 7, and all of them will be out within
  // 8 cycles, so that the new row's first word is out within 9. With the
  // parser in the last row taken, that row's words still to be parsed
  // follow the tokens produced, one token a cycle, 5 cycles behind. Any
  // other state waits until the parser holds no word.
  //
  // The new row's first token must also reach D1 by the third cycle after
  // its transfer. The last row's remaining tokens take a cycle each from
  // the next cycle on, and an error among them costs one cycle more, for
  // the skip to the word after its tlast. So at most 2 of its words may
  // remain after this cycle. A token that D1 parses in this cycle is
  // counted as gone when its words are stored and the queue has room.
  logic [8:0] late_words;
  logic [8:0] late_limit;
  logic       parse_now;
  logic [8:0] late_held;
  logic [8:0] late_taken;
  logic [8:0] finish_held;
  logic [8:0] finish_taken;
  logic       time_held;
  logic       time_taken;
  logic       start_held;
  logic       start_taken;

  assign late_words   = {4'd0, row_less} + 9'd1;
  assign parse_now    = mode == MODE_PARSE && room && !d2_invalid &&
                        (available > 3'd1 || (available != 3'd0 && current_last));
  assign late_limit   = parse_now ? LATE_MAX + 9'd1 : LATE_MAX;
  assign late_held    = (finish > 9'd4 ? finish : 9'd4) + {8'd0, row_first} + late_words;
  assign late_taken   = (finish > 9'd5 ? finish : 9'd5) + {8'd0, row_first} + late_words;
  assign finish_held  = available == 3'd0 ? finish : late_held;
  assign finish_taken = late_taken;

  assign time_held  = mode == MODE_PARSE ? !d2_invalid && !stored_last_early && finish_held <= FINISH_MAX &&
                                           (available == 3'd0 || late_words <= late_limit)
                                         : available == 3'd0 && finish <= FINISH_MAX;
  assign time_taken = mode == MODE_PARSE && !d2_invalid && !stored_last_any && finish_taken <= FINISH_MAX &&
                      late_words <= late_limit;

  assign start_held  = !stripe_seen || (!row_start_taken && unsent_after <= UNSENT_MAX && time_held);
  assign start_taken = !stripe_seen || (!row_start_taken && unsent_after <= UNSENT_MAX && time_taken);

  // ------------------------------------------------------------------------
  // tready
  // ------------------------------------------------------------------------

  // tready's next value is formed from registers for a cycle with and one
  // without a transfer, and the port's tvalid, tuser and tlast only select
  // between the terms, which keeps the port path to a few gates for the
  // 1.2 GHz grade. The terms are kept, so that synthesis does not fold the
  // port inputs back into them.
  logic [2:0] stored_held;
  logic [2:0] stored_taken;

  (* keep *) logic ready_held;
  (* keep *) logic ready_base;
  (* keep *) logic ready_in_row;
  (* keep *) logic ready_plain_start;
  logic            ready_taken;
  logic            lnk_tready_next;

  assign stored_held  = fill_word - parse_word;
  assign stored_taken = fill_word + 3'd1 - parse_word;

  // A token that leaves its word frees that slot at this edge, and so does
  // a drop step. Counting them lets a row's second link word follow its
  // first at once, which a row that opens with a literal needs. An error
  // found at D1 frees the word one cycle later, at the drop step after it,
  // which is still in time for a word loaded at that edge. That step then
  // counts only the words it passes beyond the first.
  logic leaving;
  logic fault_leaving;
  logic step_counted;
  logic dropping_step;

  assign fault_leaving = produce_kept && parsing && fault_before && !user_at_start;
  assign dropping_step = !parsing && available != 3'd0 &&
                         (mode == MODE_DROP && broken_row_open ? skip_words > {2'b00, step_counted}
                                                               : room || !blank_due);
  assign leaving       = fault_leaving || dropping_step ||
                         (produce_kept && parsing && !fault_before &&
                          (completes || is_literal || wide || nibble_select[29]));

  assign ready_held        = dir_run && !input_closed && (stored_held < 3'd4 || leaving) &&
                             (dir_stop ? stop_open : row_open_in || start_held);
  assign ready_base        = dir_run && !input_closed && (stored_taken < 3'd4 || leaving);
  assign ready_in_row      = stripe_seen && !(dir_stop && dropping);
  assign ready_plain_start = !dir_stop && start_taken && !(stripe_seen && !row_open_in);

  assign ready_taken     = ready_base && (lnk_tuser ? !lnk_tlast
                                                    : (!lnk_tlast && ready_in_row) || ready_plain_start);
  assign lnk_tready_next = transfer ? ready_taken : ready_held;

  assign row_start_in = transfer && (lnk_tuser || (stripe_seen && !row_open_in));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_word       <= '0;
      row_open_in     <= 1'b0;
      stripe_seen     <= 1'b0;
      row_start_taken <= 1'b0;
      unsent          <= '0;
      finish          <= '0;
      input_closed    <= 1'b0;
      lnk_tready      <= 1'b0;
      step_counted    <= 1'b0;
    end else begin
      fill_word       <= fill_word_next;
      row_open_in     <= row_open_in_next;
      stripe_seen     <= stripe_seen || (transfer && lnk_tuser);
      row_start_taken <= row_start_in;
      unsent          <= unsent_next;
      finish          <= finish_next;
      input_closed    <= input_closed || closing;
      lnk_tready      <= lnk_tready_next;
      step_counted    <= fault_leaving;
    end
  end

  // ------------------------------------------------------------------------
  // D1 pointer loop
  // ------------------------------------------------------------------------

  logic [4:0]   parse_nibble;
  logic         dropped_open;
  logic         d2_valid;

  // The pointer is also held one-hot, word slot and nibble, so that the
  // opcode read is an AND-OR and not a binary mux on the loop.
  logic [3:0]   slot_select;
  logic [127:0] current;
  logic [7:0]   following;
  logic [135:0] view;
  logic [11:0]  head;
  logic         current_user;
  logic         following_last;
  logic         following_user;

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
  logic [7:0] next_short;
  logic [7:0] next_literal;
  logic [2:0] after_short;
  logic [2:0] after_literal;
  logic       ready_short;
  logic       ready_literal;
  logic       ready_single;
  logic       single_left;
  logic [4:0] row_less_single;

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
  logic        reserved;
  logic [4:0]  run;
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
  logic              long_row;
  logic              short_row;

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

  // A stored word with tuser that the drop does not skip starts a row, and
  // its first token is parsed in the same cycle, so that leaving the drop
  // costs no cycle.
  logic entering;

  assign entering = mode != MODE_PARSE && available != 3'd0 && current_user && !skip_user;
  assign parsing  = mode == MODE_PARSE || entering;

  // The broken row's own words give no blank row, so the drop passes them
  // all in one cycle, up to the word after its tlast or up to a word with
  // tuser that ends the drop.
  logic       skip_end;
  logic [1:0] skip_slot;

  always_comb begin
    skip_words = available;
    skip_end   = 1'b0;
    for (int d = 3; d >= 0; d--) begin
      skip_slot = parse_word[1:0] + 2'(d);
      if (3'(d) < available) begin
        if (store_user[skip_slot] && !(d == 0 && skip_user)) begin
          skip_words = 3'(d);
          skip_end   = 1'b0;
        end else if (store_last[skip_slot]) begin
          skip_words = 3'(d + 1);
          skip_end   = 1'b1;
        end
      end
    end
  end

  // Next state
  logic       produce;
  logic [1:0] push_kind;
  logic       push_error;
  logic       push_stripe_first;
  logic       squash;

  always_comb begin
    produce           = 1'b0;
    push_kind         = KIND_NONE;
    push_error        = 1'b0;
    push_row_last     = 1'b0;
    push_stripe_first = 1'b0;
    produce_words     = row_words;
    if (parsing) begin
      produce           = ready && room;
      push_stripe_first = row_first && current_user;
      produce_words     = {1'b0, row_less} + 6'd1;
      if (fault_before) begin
        push_error = 1'b1;
      end else begin
        push_kind     = is_copy ? KIND_COPY : (is_dict ? KIND_DICT : KIND_LITERAL);
        push_error    = long_row || short_row;
        push_row_last = completes;
        if (!short_row) begin
          produce_words = is_copy ? {1'b0, run} + 6'd1 : 6'd1;
        end
      end
    end else if (available != 3'd0) begin
      produce = blank_due && room;
    end
  end

  // An invalid dictionary entry found at D2 ends the row there, as an
  // error found at D1 does. The token that D1 parses in the same cycle is
  // dropped and the pointer holds, so that the drop starts right after
  // the broken token.
  assign squash            = d2_invalid && mode == MODE_PARSE;
  assign produce_kept      = produce && !squash;
  assign produce_row_start = parsing && row_first;
  assign row_cancel        = mode == MODE_DROP && available != 3'd0 && current_user && !skip_user &&
                             dropped_open;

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
      dropped_open    <= 1'b0;
      d2_valid        <= 1'b0;
    end else begin
      d2_valid <= produce_kept;
      if (squash) begin
        mode            <= MODE_DROP;
        parse_nibble    <= '0;
        nibble_select   <= 32'd1;
        row_less        <= row_words[4:0] - 5'd1;
        skip_user       <= !nibble_select[0];
        broken_row_open <= !d2_row_last;
        dropped_open    <= 1'b0;

      end else if (parsing) begin
        if (mode != MODE_PARSE) begin
          mode         <= MODE_PARSE;
          dropped_open <= 1'b0;
        end

        // Parse one token. The drop that an error starts keeps the pointer
        // at a word start with a whole row to go, for the next stripe start.
        if (ready && room) begin
          if (fault_before) begin
            mode            <= MODE_DROP;
            parse_nibble    <= '0;
            nibble_select   <= 32'd1;
            row_less        <= row_words[4:0] - 5'd1;
            skip_user       <= !user_at_start;
            broken_row_open <= 1'b1;
            dropped_open    <= 1'b0;
          end else begin
            {parse_word, parse_nibble} <= next_pointer;
            slot_select                <= 4'd1 << next_pointer[6:5];
            nibble_select              <= next_select;
            row_less                   <= next_row_less;
            if (long_row || short_row) begin
              mode            <= MODE_DROP;
              row_less        <= row_words[4:0] - 5'd1;
              skip_user       <= 1'b0;
              broken_row_open <= long_row;
              dropped_open    <= 1'b0;
            end
          end
        end

      // Drop words up to the next stripe start. A dropped row is open from
      // its first word up to its word with tlast.
      end else begin
        row_less <= row_words[4:0] - 5'd1;
        if (available != 3'd0 && mode == MODE_DROP && broken_row_open) begin
          parse_word      <= parse_word + skip_words;
          slot_select     <= 4'd1 << 2'(parse_word[1:0] + skip_words[1:0]);
          skip_user       <= 1'b0;
          broken_row_open <= !skip_end;
        end else if (available != 3'd0 && (room || !blank_due)) begin
          parse_word  <= parse_word + 3'd1;
          slot_select <= {slot_select[2:0], slot_select[3]};
          skip_user   <= 1'b0;
          if (current_last) begin
            broken_row_open <= 1'b0;
          end
          if (mode == MODE_DROP && !broken_row_open) begin
            dropped_open <= !current_last;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // D2 token extraction and dictionary entry check
  // ------------------------------------------------------------------------

  logic [1:0] d2_slot;
  logic [4:0] d2_nibble;
  logic [1:0] d2_kind;
  logic       d2_error;
  logic [5:0] d2_row_rest;

  always_ff @(posedge clk) begin
    if (produce_kept) begin
      d2_kind            <= push_kind;
      token_fields       <= {head[11:4], head[1:0]};
      d2_error           <= push_error;
      d2_row_last        <= push_row_last;
      d2_row_rest        <= {1'b0, row_less} + 6'd1;
      token_stripe_first <= push_stripe_first;
      d2_slot            <= parse_word[1:0];
      d2_nibble          <= parse_nibble;
    end
  end

  // The literal word is nibbles 1 to 32 of the token
  assign token_word = 128'({store_data[d2_slot + 2'd1], store_data[d2_slot][127:4]} >> {d2_nibble, 2'b00});

  // The parser keeps the entries' valid flags in token order, so that a
  // dict token is checked before any later token issues. A literal sets
  // its entry one cycle before the next token reaches D2, and a stripe
  // start clears them all with its first token.
  logic [255:0] entry_valid;
  logic [7:0]   insert_index;
  logic         stripe_clear;

  rlc_hash u_hash (
    .word  (token_word),
    .index (insert_index)
  );

  assign stripe_clear = produce_kept && push_stripe_first;

  always_ff @(posedge clk) begin
    if (rst || stripe_clear) begin
      entry_valid <= '0;
    end else if (d2_valid && d2_kind == KIND_LITERAL) begin
      entry_valid[insert_index] <= 1'b1;
    end
  end

  assign d2_invalid = d2_valid && d2_kind == KIND_DICT && !entry_valid[token_fields[7:0]];

  // A token found invalid goes on as an error token, which blanks the rest
  // of its row. Its words beyond its own are added to the finish count.
  assign token_valid    = d2_valid;
  assign token_kind     = d2_invalid ? KIND_NONE : d2_kind;
  assign token_error    = d2_error || d2_invalid;
  assign token_row_last = d2_row_last;
  assign adjust_words   = d2_invalid && !d2_error ? {3'd0, d2_row_rest} - 9'd1 : 9'd0;
  assign parser_empty   = available == 3'd0 && !d2_valid;

endmodule
