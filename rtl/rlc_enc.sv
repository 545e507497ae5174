// ==========================================================================
// rlc_enc.sv             run-length encoder of one lane
// ==========================================================================

module rlc_enc #(
  parameter int SHIFTS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         dir_clear,
  input  logic         dir_run,
  input  logic         dir_stop,
  input  logic [5:0]   row_words,
  input  logic         dict_off,
  output logic         dir_idle,
  output logic         frame_error,
  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  output logic         pix_tready,
  output logic [127:0] lnk_tdata,
  output logic         lnk_tvalid,
  output logic         lnk_tlast,
  output logic         lnk_tuser,
  input  logic         lnk_tready,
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
  input  logic [127:0] dict_read_data,
  input  logic         dict_read_valid
);

  localparam int HALF  = SHIFTS / 2;
  localparam int SLOTS = 6;

  // A pixel word's slot in the store, with its place in the row
  typedef struct packed {
    logic [SLOTS-1:0] slot;
    logic [4:0]       column;
    logic             parity;
    logic             first_row;
    logic             edge_low;
    logic             edge_high;
    logic             row_last;
    logic             stripe_first;
  } place_t;

  // Framing slots due before or after the word
  typedef struct packed {
    place_t place;
    logic   close_before;
    logic   close_after;
  } entry_t;

  // A word after the compares
  typedef struct packed {
    logic [SLOTS-1:0]      slot;
    logic [7:0]            index;
    logic                  framing;
    logic                  mark;
    logic                  row_last;
    logic                  stripe_first;
    logic                  stale;
    logic                  read_behind;
    logic [SHIFTS-1:0]     match;
    logic                  any_match;
    logic                  dictionary_hit;
    logic                  inserted_equal;
    logic                  inserted_same_index;
  } result_t;

  logic    clear;
  logic    hold;
  logic    dict_insert;
  logic    parked_valid;
  logic    e1_valid;
  logic    e1_advance;
  place_t  e1;
  result_t e3;

  assign clear = rst || dir_clear;

  // ========================================================================
  // E0: input registers and row framing
  // ========================================================================

  logic         port_valid;
  logic         port_last;
  logic         port_user;
  logic         port_ready;
  logic         input_ready;
  logic [SLOTS-1:0] port_slot;
  logic [SLOTS-1:0] e2_slot;
  logic [127:0]     e1_word;
  logic [127:0]     e2_word;
  logic [127:0]     e3_word;
  logic [SLOTS-1:0] e3_read;

  // Nothing stands between the stream inputs and these registers. The
  // data goes straight into a slot of the word store, and only while tready
  // is high, since a word sampled with tready low is never used.
  always_ff @(posedge clk) begin
    port_valid <= pix_tvalid;
    port_last  <= pix_tlast;
    port_user  <= pix_tuser;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= input_ready;
    end
  end

  assign pix_tready = input_ready;

  // Row framing state
  logic       seeking;
  logic       in_row;
  logic [4:0] column;
  logic       parity;
  logic       row_is_first;
  logic [4:0] last_column;
  logic       arrived;
  logic       kept;
  logic       row_start;
  logic [4:0] word_column;
  logic       at_last_column;
  logic       row_end;
  logic       normal_end;
  entry_t     arrival;

  assign last_column = 5'(row_words - 6'd1);

  assign arrived        = port_valid && port_ready;
  assign kept           = arrived && (!seeking || port_user);
  assign row_start      = port_user || !in_row;
  assign word_column    = row_start ? 5'd0 : column;
  assign at_last_column = word_column == last_column;
  assign row_end        = port_last || at_last_column;
  assign normal_end     = port_last && at_last_column;

  // A tuser inside a row ends that row before the word, and a row that
  // ends without tlast at its last column, or with tlast before it, ends
  // after the word. Both are closed by a framing token in a word slot of
  // its own.
  assign arrival.place.slot         = port_slot;
  assign arrival.place.column       = word_column;
  assign arrival.place.parity       = row_start ? !parity : parity;
  assign arrival.place.first_row    = port_user || (!row_start && row_is_first);
  assign arrival.place.edge_low     = row_start;
  assign arrival.place.edge_high    = at_last_column;
  assign arrival.place.row_last     = normal_end;
  assign arrival.place.stripe_first = port_user;
  assign arrival.close_before       = port_user && in_row;
  assign arrival.close_after        = row_end && !normal_end;

  logic       seeking_next;
  logic       in_row_next;
  logic [4:0] column_next;
  logic       parity_next;
  logic       first_next;

  always_comb begin
    seeking_next = seeking;
    in_row_next  = in_row;
    column_next  = column;
    parity_next  = parity;
    first_next   = row_is_first;
    if (kept) begin
      seeking_next = arrival.close_after;
      in_row_next  = !row_end;
      column_next  = word_column + 5'd1;
      parity_next  = arrival.place.parity;
      first_next   = arrival.place.first_row;
    end
  end

  // Words are dropped until a stripe starts
  always_ff @(posedge clk) begin
    if (clear) begin
      seeking      <= 1'b1;
      in_row       <= 1'b0;
      column       <= '0;
      parity       <= 1'b0;
      row_is_first <= 1'b0;
    end else begin
      seeking      <= seeking_next;
      in_row       <= in_row_next;
      column       <= column_next;
      parity       <= parity_next;
      row_is_first <= first_next;
    end
  end

  // ------------------------------------------------------------------------
  // Word store
  // ------------------------------------------------------------------------

  // Each kept word is written once, and the stages from the queue to E3
  // carry its slot. E1, E2 and E3 read the word where it stands.
  rlc_enc_store #(
    .SLOTS (SLOTS)
  ) u_store (
    .clk        (clk),
    .clear      (clear),
    .write      (input_ready),
    .keep       (kept),
    .write_data (pix_tdata),
    .port_slot  (port_slot),
    .e1_slot    (e1.slot),
    .e2_slot    (e2_slot),
    .e3_slot    (e3_read),
    .e1_word    (e1_word),
    .e2_word    (e2_word),
    .e3_word    (e3_word)
  );

  // ------------------------------------------------------------------------
  // Word queue and framing slots
  // ------------------------------------------------------------------------

  entry_t     queue_first;
  entry_t     queue_second;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       close_pending;
  logic       mark_pending;
  logic       from_queue;
  logic       queue_busy;
  place_t     head;
  logic       head_valid;
  logic       head_close;
  logic       slot_due;
  logic       load_framing;
  logic       load_word;
  logic       e1_free;
  logic       enter_framing;
  logic       enter_word;
  logic       close_done;
  logic       push;
  logic       pop;
  entry_t     pushed;

  // from_queue selects the head's data and queue_busy, its copy, feeds the
  // control, so that the wide select does not delay the E1 advance.
  assign queue_busy = queue_count != 2'd0;
  assign head       = from_queue ? queue_first.place : arrival.place;
  assign head_valid = queue_busy || kept;
  assign head_close = queue_busy ? queue_first.close_before : kept && arrival.close_before;

  // A framing error takes two slots: one closes the row, the next carries
  // the reserved token in a link word of its own.
  assign slot_due      = mark_pending || close_pending;
  assign load_framing  = slot_due || head_close;
  assign load_word     = !slot_due && head_valid && !head_close;
  assign e1_free       = !e1_valid || e1_advance;
  assign enter_framing = e1_free && load_framing;
  assign enter_word    = e1_free && load_word;
  assign close_done    = e1_free && !slot_due && head_close;

  assign push = kept && !(enter_word && !queue_busy);
  assign pop  = enter_word && queue_busy;

  always_comb begin
    pushed = arrival;
    if (close_done && !queue_busy) begin
      pushed.close_before = 1'b0;
    end
  end

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= '0;
      from_queue  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      from_queue  <= queue_count_next != 2'd0;
    end
  end

  // The first entry loads only when it takes a word, so that a word going
  // straight on to E1 is not copied. A full queue never meets an arrival
  // without a pop.
  logic first_load;

  assign first_load = queue_count == 2'd2 ? pop : push && (queue_count == 2'd0 || pop);

  always_ff @(posedge clk) begin
    if (first_load) begin
      queue_first <= queue_count == 2'd2 ? queue_second : pushed;
    end else if (close_done) begin
      queue_first.close_before <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kept && queue_count != 2'd0) begin
      queue_second <= pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      close_pending <= 1'b0;
      mark_pending  <= 1'b0;
    end else begin
      if (enter_framing && !mark_pending) begin
        close_pending <= 1'b0;
      end else if (enter_word && (queue_busy ? queue_first.close_after : arrival.close_after)) begin
        close_pending <= 1'b1;
      end
      if (enter_framing) begin
        mark_pending <= !mark_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= enter_framing && !mark_pending;
    end
  end

  // ------------------------------------------------------------------------
  // Input ready and stop
  // ------------------------------------------------------------------------

  // Input tvalid, tlast and tuser reach input_ready and closed through
  // logic, so that tready falls in the cycle after the last word of a row
  // when a stop is pending. The room check counts a word still on its way
  // to port_data.
  //
  // Both next values are formed from registers for a cycle with and one
  // without a transfer, and the port's tvalid, tuser and tlast only select
  // between the terms, which keeps the port paths to a few gates for the
  // 1.2 GHz grade. The terms are kept, so that synthesis does not fold the
  // port inputs back into them.
  logic            transfer;
  logic            closing;
  logic            closed;
  logic            closed_next;
  logic            room;
  (* keep *) logic end_with_user;
  (* keep *) logic end_without_user;
  (* keep *) logic ready_base;
  (* keep *) logic ready_held;
  logic            ready_taken;
  logic            input_ready_next;

  assign transfer         = pix_tvalid && input_ready;
  assign room             = queue_count_next == 2'd0 || (queue_count_next == 2'd1 && !input_ready);
  assign end_with_user    = last_column == 5'd0;
  assign end_without_user = seeking_next || (in_row_next ? column_next == last_column : last_column == 5'd0);

  assign closing     = dir_stop && (transfer ? pix_tlast || (pix_tuser ? end_with_user : end_without_user)
                                             : !in_row_next);
  assign closed_next = closed || closing;

  assign ready_base       = dir_run && !closed && room;
  assign ready_held       = ready_base && !(dir_stop && !in_row_next);
  assign ready_taken      = ready_base && (!dir_stop || (!pix_tlast && !(pix_tuser ? end_with_user
                                                                                  : end_without_user)));
  assign input_ready_next = transfer ? ready_taken : ready_held;

  always_ff @(posedge clk) begin
    if (clear) begin
      closed      <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      closed      <= closed_next;
      input_ready <= input_ready_next;
    end
  end

  // ========================================================================
  // E1: hash, dictionary read, history write and read ahead
  // ========================================================================

  logic       e1_framing;
  logic       e1_mark;
  logic [7:0] e1_index;
  logic       e1_access;
  logic       stripe_clear;
  logic [5:0] ahead;
  logic       ahead_wraps;
  logic [4:0] ahead_column;

  always_ff @(posedge clk) begin
    if (clear) begin
      e1_valid   <= 1'b0;
      e1_framing <= 1'b0;
      e1_mark    <= 1'b0;
    end else if (e1_free) begin
      e1_valid   <= load_framing || load_word;
      e1_framing <= load_framing;
      e1_mark    <= mark_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_word) begin
      e1 <= head;
    end
  end

  rlc_hash u_hash (
    .word  (e1_word),
    .index (e1_index)
  );

  // A literal in E3 takes the dictionary port for its insert
  assign e1_advance = e1_valid && !hold && !parked_valid && !dict_insert;
  assign e1_access  = e1_advance && !e1_framing;

  // Word k reads word k+2 of the previous row. The last two words of a row
  // read words 0 and 1 of their own row for the next one.
  assign ahead        = {1'b0, e1.column} + 6'd2;
  assign ahead_wraps  = ahead >= row_words;
  assign ahead_column = 5'(ahead_wraps ? ahead - row_words : ahead);

  assign hist_read_enable   = e1_access;
  assign hist_read_address  = {e1.parity ^ !ahead_wraps, ahead_column};
  assign hist_write_enable  = e1_access;
  assign hist_write_address = {e1.parity, e1.column};
  assign hist_write_data    = e1_word;

  // The stripe's first word reads while the valid flags clear. Its result
  // is ignored, and the insert of the word ahead of it is dropped.
  assign stripe_clear = e1_access && e1.stripe_first;

  assign dict_enable     = dict_insert || e1_access;
  assign dict_write      = dict_insert;
  assign dict_clear      = dir_clear || stripe_clear;
  assign dict_write_data = e3_word;

  // ========================================================================
  // E2: window and compares
  // ========================================================================

  logic         e2_valid;
  logic         e2_framing;
  logic         e2_mark;
  logic         e2_read_behind;
  logic [7:0]   e2_index;
  logic         e2_zero_low;
  logic         e2_zero_mid;
  logic         e2_zero_high;
  logic         e2_row_last;
  logic         e2_stripe_first;
  result_t      e2_result;
  result_t      parked;

  always_ff @(posedge clk) begin
    if (clear) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_advance;
    end
  end

  // A word that reads while the word ahead is still in E2 can miss that
  // word's insert, which E3 then takes from the bypass compares. A framing
  // slot leaves E1's word in place, so its own flags are cleared here.
  always_ff @(posedge clk) begin
    if (e1_advance) begin
      e2_framing      <= e1_framing;
      e2_mark         <= e1_mark;
      e2_read_behind  <= e2_valid;
      e2_slot         <= e1.slot;
      e2_index        <= e1_index;
      e2_zero_low     <= e1.first_row || e1.edge_low;
      e2_zero_mid     <= e1.first_row;
      e2_zero_high    <= e1.first_row || e1.edge_high;
      e2_row_last     <= e1.row_last && !e1_framing;
      e2_stripe_first <= e1.stripe_first && !e1_framing;
    end
  end

  rlc_enc_match #(
    .SHIFTS (SHIFTS)
  ) u_match (
    .clk                 (clk),
    .clear               (clear),
    .window_shift        (e2_valid && !e2_framing),
    .word                (e2_word),
    .index               (e2_index),
    .zero_low            (e2_zero_low),
    .zero_mid            (e2_zero_mid),
    .zero_high           (e2_zero_high),
    .history_data        (hist_read_data),
    .dictionary_data     (dict_read_data),
    .dictionary_valid    (dict_read_valid),
    .inserted_word       (e3_word),
    .inserted_index      (e3.index),
    .match               (e2_result.match),
    .any_match           (e2_result.any_match),
    .dictionary_hit      (e2_result.dictionary_hit),
    .inserted_equal      (e2_result.inserted_equal),
    .inserted_same_index (e2_result.inserted_same_index)
  );

  assign e2_result.slot         = e2_slot;
  assign e2_result.index        = e2_index;
  assign e2_result.framing      = e2_framing;
  assign e2_result.mark         = e2_mark;
  assign e2_result.row_last     = e2_row_last;
  assign e2_result.stripe_first = e2_stripe_first;
  assign e2_result.stale        = stripe_clear;
  assign e2_result.read_behind  = e2_read_behind;

  // ------------------------------------------------------------------------
  // Parking register
  // ------------------------------------------------------------------------

  // E2 never waits. Its result parks here while E3 is held, and E1 stays
  // put until the parking register is free again.
  logic e3_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      parked_valid <= 1'b0;
      e3_valid     <= 1'b0;
    end else if (!hold) begin
      parked_valid <= parked_valid && e2_valid;
      e3_valid     <= parked_valid || e2_valid;
    end else begin
      parked_valid <= parked_valid || e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && parked_valid) begin
      e3 <= parked;
    end else if (!hold && e2_valid) begin
      e3 <= e2_result;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid && (hold || parked_valid)) begin
      parked <= e2_result;
    end
  end

  // ========================================================================
  // E3: token decision
  // ========================================================================

  logic              run_open;
  logic [SHIFTS-1:0] run_hot;
  logic [4:0]        run_shift;
  logic [4:0]        run_length;
  logic              previous_insert;
  logic              e3_fire;
  logic [4:0]        first_shift;
  logic              extend;
  logic              close_old;
  logic              open_new;
  logic              bypass;
  logic              dictionary_hit;
  logic              use_dict;
  logic              use_literal;
  logic              close_new;
  logic [4:0]        new_shift;
  logic [4:0]        new_length;

  assign e3_fire = e3_valid && !hold;

  // E3 reads its word only when no copy matches, since only a literal, its
  // insert and the bypass compare of the word behind it use the word.
  assign e3_read = e3.any_match ? '0 : e3.slot;

  // First match in rank order 0, -1, +1, -2, +2 and so on. The ranking
  // stands in E3, so that E2 and the parking register keep only the match
  // bits.
  function automatic int rank_to_index(input int rank);
    if (rank == 0) begin
      return HALF;
    end else if (rank % 2 == 1) begin
      return HALF - (rank + 1) / 2;
    end
    return HALF + rank / 2;
  endfunction

  logic [SHIFTS-1:0] ranked;
  logic [SHIFTS-1:0] ranked_first;
  logic [SHIFTS-1:0] e3_first;

  for (genvar rank = 0; rank < SHIFTS; rank++) begin : g_rank
    assign ranked[rank] = e3.match[rank_to_index(rank)];
    if (rank == 0) begin : g_best
      assign ranked_first[rank] = ranked[rank];
    end else begin : g_rest
      assign ranked_first[rank] = ranked[rank] && !(|ranked[rank-1:0]);
    end
    assign e3_first[rank_to_index(rank)] = ranked_first[rank];
  end

  // Shift value of the first match, two's complement
  always_comb begin
    first_shift = '0;
    for (int j = 0; j < SHIFTS; j++) begin
      first_shift = first_shift | (e3_first[j] ? 5'(j - HALF) : 5'd0);
    end
  end

  // A run never outgrows its row, and a row holds at most 32 words, so the
  // run length needs no check of its own.
  assign extend    = run_open && !e3.framing && |(e3.match & run_hot);
  assign close_old = run_open && !extend;
  assign open_new  = !e3.framing && !extend && e3.any_match;

  // Dictionary off: both hit bits of the word in E3 read as 0, so that the
  // word codes as a literal and is inserted like one. The mask follows the
  // E3 register, so a parked word and a word held by the link are covered.
  logic dict_off_word;
  logic e3_dictionary_hit;
  logic e3_inserted_equal;

  // No enable, so the copy follows the core's bit in every cycle in which
  // the encoder is clocked, idle ones included.
  always_ff @(posedge clk) begin
    dict_off_word <= dict_off;
  end

  assign e3_dictionary_hit = e3.dictionary_hit && !dict_off_word;
  assign e3_inserted_equal = e3.inserted_equal && !dict_off_word;

  assign bypass         = e3.read_behind && previous_insert;
  assign dictionary_hit = !e3.stripe_first
                          && (bypass ? e3_inserted_equal || (!e3.inserted_same_index && e3_dictionary_hit)
                                     : e3_dictionary_hit);

  assign use_dict    = !e3.framing && !e3.any_match && dictionary_hit;
  assign use_literal = !e3.framing && !e3.any_match && !dictionary_hit;
  assign close_new   = e3.row_last && (extend || open_new);
  assign new_shift   = extend ? run_shift : first_shift;
  assign new_length  = extend ? run_length + 5'd1 : 5'd0;
  assign dict_insert = e3_fire && use_literal && !e3.stale;

  assign dict_address = dict_insert ? e3.index : e1_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      run_open        <= 1'b0;
      run_hot         <= '0;
      run_shift       <= '0;
      run_length      <= '0;
      previous_insert <= 1'b0;
    end else if (e3_fire) begin
      run_open        <= !e3.framing && !e3.row_last && (extend || open_new);
      run_shift       <= new_shift;
      run_length      <= new_length;
      previous_insert <= dict_insert;
      if (!extend) begin
        run_hot <= e3_first;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Token bundle
  // ------------------------------------------------------------------------

  logic [11:0]  token_old;
  logic [11:0]  token_new;
  logic [11:0]  token_dict;
  logic [143:0] second;
  logic [5:0]   second_length;
  logic [5:0]   bundle_length;

  assign token_old  = {run_length, run_shift[4:2], 2'b00, run_shift[1:0]};
  assign token_new  = {new_length, new_shift[4:2], 2'b00, new_shift[1:0]};
  assign token_dict = {2'b00, e3.index[7:2], 2'b01, e3.index[1:0]};

  // Unused nibbles of a bundle are pad nibbles
  always_comb begin
    second        = '1;
    second_length = 6'd0;
    if (e3.mark) begin
      second[3:0]   = 4'he;
      second_length = 6'd1;
    end else if (use_literal) begin
      second[131:0] = {e3_word, 4'h8};
      second_length = 6'd33;
    end else if (use_dict) begin
      second[11:0]  = token_dict;
      second_length = 6'd3;
    end else if (close_new) begin
      second[11:0]  = token_new;
      second_length = 6'd3;
    end
  end

  assign bundle_length = close_old ? second_length + 6'd3 : second_length;

  // ========================================================================
  // E4 to E6: packer and link output
  // ========================================================================

  logic packer_empty;

  rlc_enc_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .bundle_valid  (e3_fire),
    .bundle_first  (token_old),
    .bundle_second (second),
    .bundle_closes (close_old),
    .bundle_length (bundle_length),
    .bundle_flush  (e3.framing || e3.row_last),
    .bundle_last   (e3.mark || e3.row_last),
    .bundle_stripe (e3.stripe_first),
    .hold          (hold),
    .empty         (packer_empty),
    .lnk_tdata     (lnk_tdata),
    .lnk_tvalid    (lnk_tvalid),
    .lnk_tlast     (lnk_tlast),
    .lnk_tuser     (lnk_tuser),
    .lnk_tready    (lnk_tready)
  );

  // ========================================================================
  // Idle
  // ========================================================================

  logic pipeline_empty;

  assign pipeline_empty = !arrived && queue_count == 2'd0 && !slot_due && !e1_valid
                          && !e2_valid && !parked_valid && !e3_valid && packer_empty;

  always_ff @(posedge clk) begin
    if (clear) begin
      dir_idle <= 1'b0;
    end else begin
      dir_idle <= closed && pipeline_empty;
    end
  end

  // ========================================================================
  // Checks
  // ========================================================================

  // A slot is written only when no word that stays in flight holds it
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] live_slots;

  assign write_slot = kept ? {port_slot[SLOTS-2:0], port_slot[SLOTS-1]} : port_slot;

  always_comb begin
    live_slots = '0;
    if (queue_count != 2'd0) begin
      live_slots = live_slots | queue_first.place.slot;
    end
    if (queue_count == 2'd2) begin
      live_slots = live_slots | queue_second.place.slot;
    end
    if (e1_valid && !e1_framing) begin
      live_slots = live_slots | e1.slot;
    end
    if (e2_valid && !e2_framing) begin
      live_slots = live_slots | e2_slot;
    end
    if (parked_valid && !parked.framing) begin
      live_slots = live_slots | parked.slot;
    end
    if (e3_valid && !e3.framing && !e3_fire) begin
      live_slots = live_slots | e3.slot;
    end
    if (kept) begin
      live_slots = live_slots | port_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(push && queue_count == 2'd2 && !pop));
      assert (!(hold && parked_valid && e2_valid));
      assert (!(input_ready && (write_slot & live_slots) != '0));
    end
  end

endmodule
