// ==========================================================================
// rlc_dec_core.sv        decoder token queue, issue and output
// ==========================================================================

module rlc_dec_core #(
  parameter int SHIFTS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_reset,
  input  logic [5:0]   row_words,

  input  logic         token_valid,
  input  logic [1:0]   token_kind,
  input  logic [9:0]   token_fields,
  input  logic [127:0] token_word,
  input  logic         token_error,
  input  logic         token_row_last,
  input  logic         token_stripe_first,
  output logic [2:0]   queue_level,
  output logic [127:0] head_word,
  input  logic [7:0]   head_hash,

  output logic [127:0] pix_tdata,
  output logic         pix_tvalid,
  output logic         pix_tlast,
  output logic         pix_tuser,
  output logic         pix_underrun,
  output logic         format_error,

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

  output logic         word_sending,
  output logic         core_empty
);

  localparam int HALF       = SHIFTS / 2;
  localparam int SHIFT_BITS = $clog2(SHIFTS);

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_COPY    = 2'd1;
  localparam logic [1:0] KIND_DICT    = 2'd2;
  localparam logic [1:0] KIND_LITERAL = 2'd3;

  // ------------------------------------------------------------------------
  // D3 token queue
  // ------------------------------------------------------------------------

  logic [1:0]            entry_kind         [4];
  logic [7:0]            entry_address      [4];
  logic [SHIFT_BITS-1:0] entry_shift        [4];
  logic [4:0]            entry_run          [4];
  logic [127:0]          entry_word         [4];
  logic [3:0]            entry_error;
  logic [3:0]            entry_row_last;
  logic [3:0]            entry_stripe_first;
  logic [1:0]            queue_read;
  logic [1:0]            queue_write;

  // Shift field to window offset
  logic [SHIFT_BITS-1:0] push_shift;

  assign push_shift = SHIFT_BITS'(int'($signed({token_fields[4:2], token_fields[1:0]})) + HALF);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (token_valid && queue_write == 2'(i)) begin
        entry_kind[i]         <= token_kind;
        entry_address[i]      <= token_fields[7:0];
        entry_shift[i]        <= push_shift;
        entry_run[i]          <= token_fields[9:5];
        entry_error[i]        <= token_error;
        entry_row_last[i]     <= token_row_last;
        entry_stripe_first[i] <= token_stripe_first;
        if (token_kind == KIND_LITERAL) begin
          entry_word[i] <= token_word;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // D4 issue
  // ------------------------------------------------------------------------

  logic [4:0] issue_word;
  logic       issue_half;
  logic       in_row;
  logic       filling;
  logic       prev_zero;
  logic [4:0] head_done;
  logic       head_waited;
  logic       stripe_cleared;

  logic       have_head;
  logic [1:0] head_kind;
  logic [4:0] head_run;
  logic       head_error;
  logic       head_row_last;
  logic       head_stripe_first;
  logic       head_token;
  logic       head_end;
  logic       start_ok;
  logic       row_end;
  logic       next_stripe;

  assign have_head         = queue_level != 3'd0;
  assign head_kind         = entry_kind[queue_read];
  assign head_word         = entry_word[queue_read];
  assign head_run          = entry_run[queue_read];
  assign head_error        = entry_error[queue_read];
  assign head_row_last     = entry_row_last[queue_read];
  assign head_stripe_first = entry_stripe_first[queue_read];
  assign head_token        = head_kind != KIND_NONE;
  assign head_end          = head_kind != KIND_COPY || head_done == head_run;
  assign row_end           = {1'b0, issue_word} == row_words - 6'd1;
  assign next_stripe       = queue_level > 3'd1 && entry_stripe_first[queue_read + 2'd1];

  // Row start rule
  assign start_ok = (head_kind == KIND_COPY && head_run != 5'd0) || queue_level > 3'd1 ||
                    head_row_last || head_waited;

  logic issue;
  logic issue_blank;
  logic issue_gap;
  logic issue_error;
  logic issue_clear;
  logic pop;
  logic filling_next;

  always_comb begin
    issue        = 1'b0;
    issue_blank  = 1'b0;
    issue_gap    = 1'b0;
    issue_error  = 1'b0;
    issue_clear  = 1'b0;
    pop          = 1'b0;
    filling_next = filling;
    if (filling) begin
      issue       = 1'b1;
      issue_blank = 1'b1;
    end else if (in_row && !have_head) begin
      issue_gap = 1'b1;
    end else if (have_head && !head_token) begin

      // Blank row, or the rest of a row after an error
      issue        = 1'b1;
      issue_blank  = 1'b1;
      issue_error  = head_error;
      pop          = 1'b1;
      filling_next = 1'b1;
    end else if (have_head && !in_row && head_stripe_first && !stripe_cleared) begin
      issue_clear = 1'b1;
    end else if (have_head && (in_row || start_ok)) begin
      issue        = 1'b1;
      pop          = head_end;
      issue_error  = head_end && head_error;
      filling_next = head_end && head_error;
    end
    if (issue && row_end) begin
      filling_next = 1'b0;
    end

    // The valid flags are cleared with the last token of the old stripe,
    // whose own insert no longer matters, so the new stripe loses no cycle.
    if (pop && next_stripe) begin
      issue_clear = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_level    <= '0;
      queue_read     <= '0;
      queue_write    <= '0;
      issue_word     <= '0;
      issue_half     <= 1'b0;
      in_row         <= 1'b0;
      filling        <= 1'b0;
      prev_zero      <= 1'b1;
      head_done      <= '0;
      head_waited    <= 1'b0;
      stripe_cleared <= 1'b1;
    end else begin
      queue_level <= queue_level + {2'b00, token_valid} - {2'b00, pop};
      queue_write <= queue_write + {1'b0, token_valid};
      queue_read  <= queue_read + {1'b0, pop};
      head_waited <= have_head && !pop;
      filling     <= filling_next;

      // Word count of the head token
      if (pop) begin
        head_done <= '0;
      end else if (issue && !issue_blank) begin
        head_done <= head_done + 5'd1;
      end

      // Row position
      if (issue) begin
        if (row_end) begin
          issue_word <= '0;
          issue_half <= !issue_half;
          in_row     <= 1'b0;
        end else begin
          issue_word <= issue_word + 5'd1;
          in_row     <= 1'b1;
        end
        if (!in_row) begin
          prev_zero <= head_stripe_first;
        end
      end

      // Stripe start clear
      if (issue && !in_row && head_stripe_first) begin
        stripe_cleared <= 1'b0;
      end
      if (issue_clear) begin
        stripe_cleared <= 1'b1;
      end
    end
  end

  // D4 register
  logic                  d4_word;
  logic                  d4_gap;
  logic                  d4_error;
  logic [1:0]            d4_kind;
  logic [7:0]            d4_address;
  logic [SHIFT_BITS-1:0] d4_shift;
  logic [127:0]          d4_literal;
  logic                  d4_first;
  logic                  d4_last;
  logic                  d4_stripe_first;
  logic                  d4_prev_zero;
  logic [5:0]            d4_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      d4_word    <= 1'b0;
      d4_gap     <= 1'b0;
      d4_error   <= 1'b0;
      dict_clear <= 1'b0;
    end else begin
      d4_word    <= issue;
      d4_gap     <= issue_gap;
      d4_error   <= issue_error;
      dict_clear <= issue_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      d4_kind         <= issue_blank ? KIND_NONE : head_kind;
      d4_address      <= head_kind == KIND_LITERAL ? head_hash : entry_address[queue_read];
      d4_shift        <= entry_shift[queue_read];
      d4_first        <= issue_word == 5'd0;
      d4_last         <= row_end;
      d4_stripe_first <= !in_row && head_stripe_first;
      d4_prev_zero    <= in_row ? prev_zero : head_stripe_first;
      d4_position     <= {issue_half, issue_word};
      if (!issue_blank && head_kind == KIND_LITERAL) begin
        d4_literal <= head_word;
      end
    end
  end

  // Dictionary access in token order, so a read after an insert of the
  // same entry sees it in the next cycle without a bypass
  assign dict_enable     = d4_word && (d4_kind == KIND_DICT || d4_kind == KIND_LITERAL);
  assign dict_write      = d4_word && d4_kind == KIND_LITERAL;
  assign dict_address    = d4_address;
  assign dict_write_data = d4_literal;

  // The previous row is read one word ahead of the issue position. On a
  // row's last word the read already serves word 0 of the next row, which
  // is word 0 of this row's own half.
  assign hist_read_enable  = have_head || in_row;
  assign hist_read_address = row_end ? {issue_half, 5'd0} : {!issue_half, issue_word + 5'd1};

  // ------------------------------------------------------------------------
  // D5 history window and copy shifter
  // ------------------------------------------------------------------------

  logic [4*HALF-1:0] window_low;
  logic [127:0]      window_middle;
  logic [127:0]      window_high;

  always_ff @(posedge clk) begin
    if (d4_word) begin
      window_low    <= window_middle[127 -: 4*HALF];
      window_middle <= window_high;
      window_high   <= hist_read_data;
    end
  end

  logic                  d5_word;
  logic                  d5_gap;
  logic                  d5_error;
  logic [1:0]            d5_kind;
  logic [SHIFT_BITS-1:0] d5_shift;
  logic [127:0]          d5_literal;
  logic                  d5_first;
  logic                  d5_last;
  logic                  d5_stripe_first;
  logic                  d5_prev_zero;
  logic [5:0]            d5_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      d5_word  <= 1'b0;
      d5_gap   <= 1'b0;
      d5_error <= 1'b0;
    end else begin
      d5_word  <= d4_word;
      d5_gap   <= d4_gap;
      d5_error <= d4_error;
    end
  end

  always_ff @(posedge clk) begin
    if (d4_word) begin
      d5_kind         <= d4_kind;
      d5_shift        <= d4_shift;
      d5_first        <= d4_first;
      d5_last         <= d4_last;
      d5_stripe_first <= d4_stripe_first;
      d5_prev_zero    <= d4_prev_zero;
      d5_position     <= d4_position;
      if (d4_kind == KIND_LITERAL) begin
        d5_literal <= d4_literal;
      end
    end
  end

  // Pixels outside the row read as zero
  logic [4*HALF-1:0] copy_low;
  logic [4*HALF-5:0] copy_high;
  logic [127:0]      copy_word;

  assign copy_low  = d5_first ? '0 : window_low;
  assign copy_high = d5_last ? '0 : window_high[4*HALF-5:0];
  assign copy_word = 128'({copy_high, window_middle, copy_low} >> {d5_shift, 2'b00});

  // ------------------------------------------------------------------------
  // D5 output select and output register
  // ------------------------------------------------------------------------

  // After an error every word is blanked up to the next stripe start
  logic         broken;
  logic         broken_before;
  logic         blanked;
  logic         error_found;
  logic [127:0] selected;

  assign broken_before = broken && !d5_stripe_first;
  assign blanked       = broken_before || d5_kind == KIND_NONE;
  assign error_found   = d5_word && d5_error;

  always_comb begin
    case (d5_kind)
      KIND_COPY:    selected = d5_prev_zero ? '0 : copy_word;
      KIND_DICT:    selected = dict_read_data;
      KIND_LITERAL: selected = d5_literal;
      default:      selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      broken       <= 1'b0;
      format_error <= 1'b0;
      pix_tvalid   <= 1'b0;
      pix_underrun <= 1'b0;
    end else begin
      format_error <= error_found && !broken_before;
      pix_tvalid   <= d5_word;
      pix_underrun <= d5_gap || (d5_word && blanked);
      if (d5_word) begin
        broken <= broken_before || error_found;
      end
    end
  end

  // The last word sent stays on the port while tvalid is low, through a
  // stop and a restart. Only the core reset clears it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pix_tdata <= '0;
      pix_tlast <= 1'b0;
      pix_tuser <= 1'b0;
    end else if (d5_word) begin
      pix_tdata <= blanked ? '0 : selected;
      pix_tlast <= d5_last;
      pix_tuser <= d5_stripe_first;
    end
  end

  always_ff @(posedge clk) begin
    if (d5_word) begin
      hist_write_address <= d5_position;
    end
  end

  assign hist_write_enable = pix_tvalid;
  assign hist_write_data   = pix_tdata;

  assign word_sending = d5_word;

  assign core_empty = !have_head && !in_row && !d4_word && !d4_gap && !dict_clear &&
                      !d5_word && !d5_gap && !pix_tvalid && !pix_underrun;

endmodule
