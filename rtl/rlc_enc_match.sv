// ==========================================================================
// rlc_enc_match.sv       copy and dictionary compares of the encoder
// ==========================================================================

module rlc_enc_match #(
  parameter int SHIFTS = 32
) (
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      window_shift,
  input  logic [127:0]              word,
  input  logic [7:0]                index,
  input  logic                      zero_low,
  input  logic                      zero_mid,
  input  logic                      zero_high,
  input  logic [127:0]              history_data,
  input  logic [127:0]              dictionary_data,
  input  logic                      dictionary_valid,
  input  logic [127:0]              inserted_word,
  input  logic [7:0]                inserted_index,
  output logic [SHIFTS-1:0]         match,
  output logic                      any_match,
  output logic                      dictionary_hit,
  output logic                      inserted_equal,
  output logic                      inserted_same_index
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int HALF       = SHIFTS / 2;
  localparam int EDGE_BITS  = 4 * HALF;
  localparam int HIGH_BITS  = 2 * SHIFTS - 4;
  localparam int VIEW_BITS  = EDGE_BITS + 128 + HIGH_BITS;

  // Pixels low to high of a word, none when high is below low
  function automatic logic [31:0] pixel_range(input int low, input int high);
    logic [31:0] pixels;
    pixels = '0;
    for (int i = 0; i < 32; i++) begin
      if (i >= low && i <= high) begin
        pixels[i] = 1'b1;
      end
    end
    return pixels;
  endfunction

  // Each pixel of a mask as four bits
  function automatic logic [127:0] nibbles(input logic [31:0] pixels);
    logic [127:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[4*i +: 4] = {4{pixels[i]}};
    end
    return bits;
  endfunction

  // ------------------------------------------------------------------------
  // Window of the previous row
  // ------------------------------------------------------------------------

  // The three words stay where they were read, and a one-hot pointer marks
  // the newest, so that a word is written once rather than shifted twice.
  // Only the top HALF pixels of word k-1 can reach a compare.
  logic [2:0][127:0]    window;
  logic [2:0]           newest;
  logic [EDGE_BITS-1:0] window_low;
  logic [127:0]         window_mid;
  logic [127:0]         window_high;

  always_ff @(posedge clk) begin
    if (clear) begin
      newest <= 3'b001;
    end else if (window_shift) begin
      newest <= {newest[1:0], newest[2]};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_window
    always_ff @(posedge clk) begin
      if (window_shift && newest[(s + 2) % 3]) begin
        window[s] <= history_data;
      end
    end
  end

  always_comb begin
    window_low  = '0;
    window_mid  = '0;
    window_high = '0;
    for (int s = 0; s < 3; s++) begin
      window_high = window_high | ({128{newest[s]}} & window[s]);
      window_mid  = window_mid | ({128{newest[(s + 1) % 3]}} & window[s]);
      window_low  = window_low | ({EDGE_BITS{newest[(s + 2) % 3]}} & window[s][127 -: EDGE_BITS]);
    end
  end

  // ------------------------------------------------------------------------
  // Copy compares
  // ------------------------------------------------------------------------

  // Pixel i of the word meets view pixel i + j at shift j - HALF. The view
  // pixels below HALF come from word k-1, the next 32 from word k and the
  // rest from word k+1.
  logic [VIEW_BITS-1:0] view;

  assign view = {window_high[HIGH_BITS-1:0], window_mid, window_low};

  // The array compares neighbour differences, which stay still over flat
  // stretches of the pattern. Both neighbours of a difference come through
  // the same select lines, so a change of pixel level passes no edge into
  // the array. The nets are kept, because synthesis otherwise folds each
  // XOR into every compare that reads it. Pixel 0 of the word stays as it is.
  // No difference is formed across a window word boundary (view pixels HALF
  // and HALF + 32), since the anchors meet those pixels as pixels: those
  // nibbles and view pixel 0 pass the view through and load nothing.
  localparam int VIEW_PIXELS = VIEW_BITS / 4;

  (* keep *) logic [127:0]         word_delta;
  (* keep *) logic [VIEW_BITS-1:0] view_delta;

  assign word_delta = word ^ {word[123:0], 4'd0};

  for (genvar k = 0; k < VIEW_PIXELS; k++) begin : g_view_delta
    if (k == 0 || k == HALF || k == HALF + 32) begin : g_boundary
      assign view_delta[4*k +: 4] = view[4*k +: 4];
    end else begin : g_inner
      assign view_delta[4*k +: 4] = view[4*k +: 4] ^ view[4*(k-1) +: 4];
    end
  end

  // Pixels outside the row and the row above a stripe read as 0. The zero
  // flags select between reduced terms, so that they do not load every
  // difference compare. zero_mid comes only with both edge flags, so it
  // selects a zero word for every shift.
  logic word_zero;

  assign word_zero = !(|word_delta);

  // At each shift one word pixel, the anchor, meets the first pixel of the
  // mid or high window word, where no difference within one word exists.
  // The anchor and the pixel below it are compared as pixels, against the
  // two pixels on either side of that word boundary.
  for (genvar j = 0; j < SHIFTS; j++) begin : g_shift
    localparam int          ANCHOR = (j <= HALF) ? HALF - j : HALF + 32 - j;
    localparam logic [31:0] BELOW  = pixel_range(1, ANCHOR - 1);
    localparam logic [31:0] ABOVE  = pixel_range(ANCHOR + 1, 31);

    logic [31:0] differ;
    logic        miss_anchor;
    logic        miss_low;
    logic        miss_mid;
    logic        miss_high;

    for (genvar i = 0; i < 32; i++) begin : g_pixel
      assign differ[i] = |(word_delta[4*i +: 4] ^ view_delta[4*(i+j) +: 4]);
    end

    if (j < HALF) begin : g_low
      logic miss_below;

      assign miss_anchor = |(word[4*ANCHOR +: 4] ^ view[4*HALF +: 4]);
      assign miss_below  = |(word[4*(ANCHOR-1) +: 4] ^ view[4*(HALF-1) +: 4]);
      assign miss_low    = zero_low ? |word_delta[4*ANCHOR-1:0] : miss_below || |(differ & BELOW);
      assign miss_mid    = miss_anchor || |(differ & ABOVE);
      assign miss_high   = 1'b0;
    end else if (j == HALF) begin : g_middle
      assign miss_anchor = |(word[3:0] ^ view[4*HALF +: 4]);
      assign miss_low    = 1'b0;
      assign miss_mid    = miss_anchor || |(differ & ABOVE);
      assign miss_high   = 1'b0;
    end else begin : g_high
      logic miss_below;

      assign miss_anchor = |(word[4*ANCHOR +: 4] ^ view[4*(HALF+32) +: 4]);
      assign miss_below  = |(word[4*(ANCHOR-1) +: 4] ^ view[4*(HALF+31) +: 4]);
      assign miss_low    = 1'b0;
      assign miss_mid    = miss_below || |(differ & BELOW);
      assign miss_high   = zero_high ? |word[4*ANCHOR +: 4] || |(word_delta & nibbles(ABOVE))
                                     : miss_anchor || |(differ & ABOVE);
    end

    assign match[j] = zero_mid ? word_zero : !(miss_low || miss_mid || miss_high);
  end

  assign any_match = |match;

  // ------------------------------------------------------------------------
  // Dictionary compares
  // ------------------------------------------------------------------------

  assign dictionary_hit      = dictionary_valid && dictionary_data == word;
  assign inserted_equal      = inserted_word == word;
  assign inserted_same_index = inserted_index == index;

endmodule
