// ============================================================================
// rlc_decrules_tb.sv              decoder row timing, stop and drop rules
// ============================================================================

module rlc_decrules_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Build of the slice, SHIFTS 32 unless DECRULES_SHIFTS is defined
`ifdef DECRULES_SHIFTS
  localparam int SHIFTS = `DECRULES_SHIFTS;
`else
  localparam int SHIFTS = 32;
`endif

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int Lanes        = 2;
  localparam int MaxLinks     = 65536;
  localparam int MaxPixels    = 65536;
  localparam int MaxVariants  = 16;
  localparam int MaxNibbles   = 2048;
  localparam int ErrorLimit   = 40;
  localparam int Unbounded    = 1 << 30;

  // Section 5.7
  localparam int OwedLimit    = 7;
  localparam int LatencyLimit = 9;

  localparam int StateOff     = 0;
  localparam int StateRunning = 2;
  localparam int AnyState     = -1;

  // Link record flags, as the case generator writes them
  localparam int FlagRowStart = 0;
  localparam int FlagExempt   = 1;
  localparam int FlagJudged   = 2;
  localparam int FlagBroken   = 3;
  localparam int KindStop     = 1;
  localparam int KindSteady   = 2;

  localparam real RingPeriodNs = 10.0;
  localparam real ResetNs      = 80.0;
  localparam real StopLimitNs  = 1000.0;
  localparam real LateOfferNs  = 200.0;

  // ==========================================================================
  // Ports of the slice
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;

  logic [127:0] lnk_tdata    [Lanes];
  logic         lnk_tvalid   [Lanes];
  logic         lnk_tlast    [Lanes];
  logic         lnk_tuser    [Lanes];
  wire          lnk_tready   [Lanes];

  wire  [127:0] pix_tdata    [Lanes];
  wire          pix_tvalid   [Lanes];
  wire          pix_tlast    [Lanes];
  wire          pix_tuser    [Lanes];
  wire          pix_underrun [Lanes];

  wire          enc_tready   [Lanes];
  wire  [127:0] enc_tdata    [Lanes];
  wire          enc_tvalid   [Lanes];
  wire          enc_tlast    [Lanes];
  wire          enc_tuser    [Lanes];

  logic         ring_in_sdata;
  logic         ring_in_shift;
  logic         ring_in_capture;
  logic         ring_in_update;
  wire          ring_out_sdata;
  wire          ring_out_shift;
  wire          ring_out_capture;
  wire          ring_out_update;

  wire  [15:0]  scan_out;
  wire          scan_ring_out;

  // The build other than the default is chosen by a define, so that a
  // bench of the default build also elaborates where the slice's
  // parameters are fixed
`ifdef DECRULES_SHIFTS
  rlc_slice #(
    .SHIFTS (`DECRULES_SHIFTS)
  ) dut (
`else
  rlc_slice dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .pix_enc0_tdata    (128'd0),
    .pix_enc0_tvalid   (1'b0),
    .pix_enc0_tlast    (1'b0),
    .pix_enc0_tuser    (1'b0),
    .pix_enc0_tready   (enc_tready[0]),
    .pix_enc1_tdata    (128'd0),
    .pix_enc1_tvalid   (1'b0),
    .pix_enc1_tlast    (1'b0),
    .pix_enc1_tuser    (1'b0),
    .pix_enc1_tready   (enc_tready[1]),
    .lnk_enc0_tdata    (enc_tdata[0]),
    .lnk_enc0_tvalid   (enc_tvalid[0]),
    .lnk_enc0_tlast    (enc_tlast[0]),
    .lnk_enc0_tuser    (enc_tuser[0]),
    .lnk_enc0_tready   (1'b1),
    .lnk_enc1_tdata    (enc_tdata[1]),
    .lnk_enc1_tvalid   (enc_tvalid[1]),
    .lnk_enc1_tlast    (enc_tlast[1]),
    .lnk_enc1_tuser    (enc_tuser[1]),
    .lnk_enc1_tready   (1'b1),
    .lnk_dec0_tdata    (lnk_tdata[0]),
    .lnk_dec0_tvalid   (lnk_tvalid[0]),
    .lnk_dec0_tlast    (lnk_tlast[0]),
    .lnk_dec0_tuser    (lnk_tuser[0]),
    .lnk_dec0_tready   (lnk_tready[0]),
    .lnk_dec1_tdata    (lnk_tdata[1]),
    .lnk_dec1_tvalid   (lnk_tvalid[1]),
    .lnk_dec1_tlast    (lnk_tlast[1]),
    .lnk_dec1_tuser    (lnk_tuser[1]),
    .lnk_dec1_tready   (lnk_tready[1]),
    .pix_dec0_tdata    (pix_tdata[0]),
    .pix_dec0_tvalid   (pix_tvalid[0]),
    .pix_dec0_tlast    (pix_tlast[0]),
    .pix_dec0_tuser    (pix_tuser[0]),
    .pix_dec0_underrun (pix_underrun[0]),
    .pix_dec1_tdata    (pix_tdata[1]),
    .pix_dec1_tvalid   (pix_tvalid[1]),
    .pix_dec1_tlast    (pix_tlast[1]),
    .pix_dec1_tuser    (pix_tuser[1]),
    .pix_dec1_underrun (pix_underrun[1]),
    .ring_in_sdata     (ring_in_sdata),
    .ring_in_shift     (ring_in_shift),
    .ring_in_capture   (ring_in_capture),
    .ring_in_update    (ring_in_update),
    .ring_out_sdata    (ring_out_sdata),
    .ring_out_shift    (ring_out_shift),
    .ring_out_capture  (ring_out_capture),
    .ring_out_update   (ring_out_update),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .scan_ring_in      (1'b0),
    .scan_ring_out     (scan_ring_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Loops in tasks count to this variable rather than to a constant, so
  // that a simulator that inlines tasks does not unroll them.
  int           lane_count;

  // Case settings
  string        case_name;
  string        case_folder;
  real          period_ns;
  bit           clocks_ready;
  bit           reset_done;
  int           row_words;
  int           errors;
  int           error_reports;
  bit           finished;
  int unsigned  random_state;

  // Streams of the variant: link words with their pacing and rows, and the
  // pixel words due, each with the link word that makes it due
  logic [129:0] link_word     [Lanes][MaxLinks];
  int           link_gap      [Lanes][MaxLinks];
  int           link_phase    [Lanes][MaxLinks];
  int           link_row      [Lanes][MaxLinks];
  logic [3:0]   link_flags    [Lanes][MaxLinks];
  int           link_owed     [Lanes][MaxLinks];
  int           link_count    [Lanes];
  logic [130:0] expect_word   [Lanes][MaxPixels];
  int           expect_cause  [Lanes][MaxPixels];
  int           expect_count  [Lanes];
  int           expect_errors [Lanes];

  // Sources and monitors
  int           cycle;
  bit           offer_on;
  int           phase_open;
  int           release_cycle [3];
  int           sent          [Lanes];
  int           offer_cycle   [Lanes][MaxLinks];
  int           taken_cycle   [Lanes][MaxLinks];
  int           received      [Lanes];
  logic [130:0] out_word      [Lanes][MaxPixels];
  int           out_cycle     [Lanes][MaxPixels];
  int           missing       [Lanes];
  int           unknown_faults[Lanes];

  // Stop watch: tready must be low from ready_low_from on; ready_fall is
  // the first cycle from fall_from with tready low
  bit           ready_watch;
  int           ready_low_from[Lanes];
  int           ready_faults  [Lanes];
  bit           fall_watch;
  int           fall_from;
  int           ready_fall    [Lanes];
  int           latency       [Lanes];
  bit           calibrated;
  bit           show_rows;

  // Ring
  logic [127:0] ring_read;
  int           ring_bits;
  logic [3:0]   ring_enables;
  int           ring_row_words;
  int           state_read    [Lanes];

  // Case figures
  int           worst_owed;
  string        worst_owed_at;
  int           worst_latency;
  string        worst_latency_at;
  int           owed_faults;
  int           latency_faults;
  int           rows_started;
  int           rows_judged;
  int           rows_exempt;
  bit           steady;
  int           pairs_judged;
  int           gap_faults;
  int           longest_gap;
  int           gaps_unjudged;
  int           variants_run;
  int           variants_skipped;
  int           recoveries;
  string        stop_figures;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string text);
    errors++;
    if (error_reports < ErrorLimit)
      $display("ERROR at cycle %0d: %s", cycle, text);
    error_reports++;
  endtask

  task automatic report_case(input string detail);
    if (errors == 0)
      $display("PASS %s: %s", case_name, detail);
    else
      $display("FAIL %s: %s", case_name, detail);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in case %s", errors, case_name);
    $finish;
  endtask

  function automatic string pixel_text(input logic [130:0] word);
    return $sformatf("u%b f%b l%b %h", word[130], word[129], word[128], word[127:0]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % count);
  endfunction

  // Pixel 31 is 9, so that no literal word is zero
  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++)
      word[32 * part +: 32] = next_random();
    word[127:124] = 4'h9;
    return word;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Rising edges at x.25 ns, clear of every clk edge at 1.0 ns
  initial begin
    wait (clocks_ready);
    #2.25;
    forever begin
      ring_clk = 1'b1;
      #(RingPeriodNs / 2.0);
      ring_clk = 1'b0;
      #(RingPeriodNs / 2.0);
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [191:0] meta_record  [MaxVariants];
  logic [191:0] link_record  [MaxLinks];
  logic [159:0] pixel_record [MaxPixels];

  function automatic string record_name(input logic [127:0] bits);
    string text;
    text = "";
    for (int i = 15; i >= 0; i--) begin
      if (bits[8 * i +: 8] != 8'h00)
        text = $sformatf("%s%c", text, bits[8 * i +: 8]);
    end
    return text;
  endfunction

  // Both lanes take the same stream
  task automatic load_variant(input string name, input int links, input int pixels, input int format_errors);
    string path;

    if (links > MaxLinks || pixels > MaxPixels) begin
      fail($sformatf("variant %s holds %0d link and %0d pixel words, more than the bench takes", name, links,
                     pixels));
      links  = 0;
      pixels = 0;
    end
    path = $sformatf("%s/%s/%s_link.hex", case_folder, case_name, name);
    if (links > 0)
      $readmemh(path, link_record, 0, links - 1);
    path = $sformatf("%s/%s/%s_pixels.hex", case_folder, case_name, name);
    if (pixels > 0)
      $readmemh(path, pixel_record, 0, pixels - 1);
    if ((links > 0 && $isunknown(link_record[links - 1])) || (pixels > 0 && $isunknown(pixel_record[pixels - 1])))
      fail($sformatf("case files of variant %s are short or missing", name));

    for (int lane = 0; lane < lane_count; lane++) begin
      for (int i = 0; i < links; i++) begin
        link_word[lane][i]  = link_record[i][129:0];
        link_phase[lane][i] = int'(link_record[i][131:130]);
        link_gap[lane][i]   = int'(link_record[i][147:132]);
        link_row[lane][i]   = int'(link_record[i][163:148]);
        link_flags[lane][i] = link_record[i][167:164];
        link_owed[lane][i]  = int'(link_record[i][191:168]);
      end
      for (int k = 0; k < pixels; k++) begin
        expect_word[lane][k]  = pixel_record[k][130:0];
        expect_cause[lane][k] = int'(pixel_record[k][159:136]);
      end
      link_count[lane]    = links;
      expect_count[lane]  = pixels;
      expect_errors[lane] = format_errors;
    end
  endtask

  // ==========================================================================
  // Random stripes
  // ==========================================================================

  logic [3:0]   nibbles [MaxNibbles];
  int           nibble_count;
  logic [127:0] dict_word  [256];
  bit           dict_valid [256];
  int           valid_list [256];
  int           valid_count;

  function automatic logic [7:0] word_hash(input logic [127:0] word);
    logic [7:0] index;
    logic [7:0] part;
    index = '0;
    for (int j = 0; j < 16; j++) begin
      part  = word[8 * j +: 8];
      index = index ^ ((part << (j % 8)) | (part >> (8 - j % 8)));
    end
    return index;
  endfunction

  task automatic put_token(input logic [131:0] token, input int count);
    for (int j = 0; j < count; j++) begin
      nibbles[nibble_count] = token[4 * j +: 4];
      nibble_count++;
    end
  endtask

  task automatic put_copy(input int shift, input int length);
    logic [131:0] token;
    logic [4:0]   field;
    field       = 5'(shift);
    token       = '0;
    token[1:0]  = field[1:0];
    token[6:4]  = field[4:2];
    token[11:7] = 5'(length - 1);
    put_token(token, 3);
  endtask

  task automatic put_dict(input logic [7:0] index);
    logic [131:0] token;
    token      = '0;
    token[3:2] = 2'b01;
    token[1:0] = index[1:0];
    token[9:4] = index[7:2];
    put_token(token, 3);
  endtask

  task automatic put_literal(input logic [127:0] word);
    put_token({word, 4'b1000}, 33);
  endtask

  // Link word k of the nibbles held, padded with 1111
  function automatic logic [127:0] link_data(input int k);
    logic [127:0] data;
    data = '1;
    for (int q = 0; q < 32 && 32 * k + q < nibble_count; q++)
      data[4 * q +: 4] = nibbles[32 * k + q];
    return data;
  endfunction

  // Word k of the copy of a row at shift pixels; pixels outside the row
  // read as 0 because the row vector is 0 above row_words words
  function automatic logic [127:0] shifted_word(input logic [4095:0] row, input int k, input int shift);
    int base;
    base = 32 * k + shift;
    if (base >= 0)
      return 128'(row >> (4 * base));
    return 128'(row << (-4 * base));
  endfunction

  task automatic insert_word(input logic [127:0] word);
    logic [7:0] index;
    index = word_hash(word);
    if (!dict_valid[index]) begin
      valid_list[valid_count] = int'(index);
      valid_count++;
    end
    dict_valid[index] = 1'b1;
    dict_word[index]  = word;
  endtask

  task automatic add_expected(input int lane, input logic [129:0] word, input int cause);
    expect_word[lane][expect_count[lane]]  = {1'b0, word};
    expect_cause[lane][expect_count[lane]] = cause;
    expect_count[lane]++;
  endtask

  // Legal stripes of copy, dict and literal tokens, paced row by row: back
  // to back, late and then back to back, after an idle stretch that lets the
  // decoder run empty, or with gaps between the link words
  task automatic build_random(input int lane, input int words, input int rows);
    logic [4095:0] previous;
    logic [4095:0] current;
    logic [127:0]  word;
    logic [7:0]    index;
    int            stripe_left;
    bit            stripe_first;
    int            column;
    int            left;
    int            length;
    int            shift;
    int            choice;
    int            first_link;
    int            count;
    int            lead;
    int            inner;

    link_count[lane]    = 0;
    expect_count[lane]  = 0;
    expect_errors[lane] = 0;
    stripe_left         = 0;
    stripe_first        = 1'b0;
    previous            = '0;
    for (int row = 0; row < rows; row++) begin
      if (stripe_left == 0) begin
        stripe_left  = 1 + pick(10);
        stripe_first = 1'b1;
        previous     = '0;
        valid_count  = 0;
        for (int j = 0; j < 256; j++)
          dict_valid[j] = 1'b0;
      end

      // Tokens and pixel words
      nibble_count = 0;
      current      = '0;
      column       = 0;
      first_link   = link_count[lane];
      while (column < words) begin
        left   = words - column;
        choice = pick(100);
        if (choice < 50) begin
          shift  = pick(2) ? 0 : pick(SHIFTS) - SHIFTS / 2;
          length = pick(2) ? 1 + pick((left < 3) ? left : 3) : 1 + pick((left < 32) ? left : 32);
          put_copy(shift, length);
          for (int j = 0; j < length; j++) begin
            word = shifted_word(previous, column, shift);
            add_expected(lane, {stripe_first && column == 0, column == words - 1, word},
                         first_link + (nibble_count - 1) / 32);
            current[128 * column +: 128] = word;
            column++;
          end
        end else begin
          if (choice < 65 && valid_count > 0) begin
            index = 8'(valid_list[pick(valid_count)]);
            word  = dict_word[index];
            put_dict(index);
          end else begin
            word = random_word();
            put_literal(word);
            insert_word(word);
          end
          add_expected(lane, {stripe_first && column == 0, column == words - 1, word},
                       first_link + (nibble_count - 1) / 32);
          current[128 * column +: 128] = word;
          column++;
        end
      end

      // Pacing
      choice = pick(100);
      inner  = 0;
      if (choice < 50)
        lead = 0;
      else if (choice < 70)
        lead = 1 + pick(40);
      else if (choice < 75)
        lead = 100 + pick(100);
      else begin
        lead  = pick(12);
        inner = 1 + pick(8);
      end

      count = (nibble_count + 31) / 32;
      for (int j = 0; j < count; j++) begin
        link_word[lane][link_count[lane]]  = {stripe_first && j == 0, j == count - 1, link_data(j)};
        link_phase[lane][link_count[lane]] = 0;
        link_gap[lane][link_count[lane]]   = (j == 0) ? lead : ((inner > 0 && pick(3) == 0) ? 1 + pick(inner) : 0);
        link_row[lane][link_count[lane]]   = row;
        link_flags[lane][link_count[lane]] = (j == 0) ? 4'b0101 : 4'b0000;
        link_owed[lane][link_count[lane]]  = row * words;
        link_count[lane]++;
      end
      previous     = current;
      stripe_first = 1'b0;
      stripe_left--;
    end
  endtask

  // ==========================================================================
  // Sources and monitors
  // ==========================================================================

  // Cycle from which the next link word of a lane is offered
  function automatic int offer_from(input int lane);
    int index;
    int phase;
    int base;

    index = sent[lane];
    phase = link_phase[lane][index];
    if (phase > phase_open)
      return Unbounded;
    base = release_cycle[phase];
    if (index > 0 && taken_cycle[lane][index - 1] + 1 > base)
      base = taken_cycle[lane][index - 1] + 1;
    return base + link_gap[lane][index];
  endfunction

  // Inputs change on the falling edge for the next rising edge, and a word
  // stays offered until its transfer
  always @(negedge clk) begin : drivers
    for (int lane = 0; lane < Lanes; lane++) begin
      if (offer_on && sent[lane] < link_count[lane] && cycle + 1 >= offer_from(lane)) begin
        lnk_tvalid[lane] = 1'b1;
        lnk_tuser[lane]  = link_word[lane][sent[lane]][129];
        lnk_tlast[lane]  = link_word[lane][sent[lane]][128];
        lnk_tdata[lane]  = link_word[lane][sent[lane]][127:0];
      end else begin
        lnk_tvalid[lane] = 1'b0;
      end
    end
  end

  task automatic watch_lane(input int lane);
    bit valid;
    bit ready;

    if (!reset_done)
      return;
    valid = (lnk_tvalid[lane] === 1'b1);
    ready = (lnk_tready[lane] === 1'b1);

    // Known controls
    if ($isunknown({lnk_tready[lane], pix_tvalid[lane], pix_tlast[lane], pix_tuser[lane], pix_underrun[lane]})) begin
      if (unknown_faults[lane] == 0)
        fail($sformatf("dec%0d has an unknown control output", lane));
      unknown_faults[lane]++;
    end

    // Closed input
    if (ready_watch && cycle >= ready_low_from[lane] && lnk_tready[lane] !== 1'b0) begin
      if (ready_faults[lane] == 0)
        fail($sformatf("dec%0d tready high at cycle %0d with the disable pending and no row open (low from %0d)",
                       lane, cycle, ready_low_from[lane]));
      ready_faults[lane]++;
    end
    if (fall_watch && ready_fall[lane] < 0 && cycle >= fall_from && !ready)
      ready_fall[lane] = cycle;

    // Transfers
    if (valid && sent[lane] < link_count[lane] && offer_cycle[lane][sent[lane]] < 0)
      offer_cycle[lane][sent[lane]] = cycle;
    if (valid && ready) begin
      if (sent[lane] < MaxLinks)
        taken_cycle[lane][sent[lane]] = cycle;
      sent[lane]++;
    end
    if (pix_tvalid[lane] === 1'b1) begin
      if (received[lane] < MaxPixels) begin
        out_word[lane][received[lane]]  = {pix_underrun[lane], pix_tuser[lane], pix_tlast[lane], pix_tdata[lane]};
        out_cycle[lane][received[lane]] = cycle;
      end
      received[lane]++;
    end else if (pix_underrun[lane] === 1'b1) begin
      missing[lane]++;
    end
  endtask

  always @(posedge clk) begin : monitor
    cycle++;
    for (int lane = 0; lane < Lanes; lane++)
      watch_lane(lane);
  end

  task automatic clear_run();
    offer_on    = 1'b0;
    phase_open  = 0;
    ready_watch = 1'b0;
    fall_watch  = 1'b0;
    for (int phase = 0; phase < 3; phase++)
      release_cycle[phase] = Unbounded;
    for (int lane = 0; lane < lane_count; lane++) begin
      sent[lane]           = 0;
      received[lane]       = 0;
      missing[lane]        = 0;
      ready_faults[lane]   = 0;
      ready_fall[lane]     = -1;
      ready_low_from[lane] = Unbounded;
      for (int i = 0; i < link_count[lane]; i++) begin
        offer_cycle[lane][i] = -1;
        taken_cycle[lane][i] = -1;
      end
    end
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Wait until each lane has taken its first links link words and sent
  // pixels pixel words (all of its own for -1), or until nothing has moved
  // for limit cycles
  task automatic wait_for(input int links, input int pixels, input int limit, output bit done);
    int progress;
    int last_change;

    last_change = cycle;
    progress    = -1;
    done        = 1'b0;
    while (!done && cycle - last_change < limit) begin
      @(posedge clk);
      if (sent[0] + sent[1] + received[0] + received[1] != progress) begin
        progress    = sent[0] + sent[1] + received[0] + received[1];
        last_change = cycle;
      end
      done = 1'b1;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (sent[lane] < ((links < 0) ? link_count[lane] : links)
            || received[lane] < ((pixels < 0) ? expect_count[lane] : pixels))
          done = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_out_shift === 1'b1) begin
      ring_read = {ring_read[126:0], ring_out_sdata};
      ring_bits++;
    end
  end

  task automatic ring_step(input logic sdata, input logic shift, input logic capture, input logic update);
    @(negedge ring_clk);
    ring_in_sdata   = sdata;
    ring_in_shift   = shift;
    ring_in_capture = capture;
    ring_in_update  = update;
  endtask

  function automatic logic [127:0] control_image(input bit enable, input bit counter_clear);
    logic [127:0] image;
    image      = '0;
    image[3:2] = enable ? 2'b11 : 2'b00;
    image[9:4] = 6'(row_words);
    image[10]  = counter_clear;
    return image;
  endfunction

  // Status against the controls last sent, the decoder state expected (or
  // AnyState) and, if asked, the format error counts of the variant
  task automatic check_status(input logic [127:0] status, input int state, input bit counts);
    if (status[3:0] !== ring_enables || status[9:4] !== 6'(ring_row_words))
      fail($sformatf("ring controls read enables %b row_words %0d, expected %b %0d", status[3:0], status[9:4],
                     ring_enables, ring_row_words));
    if (status[24] !== 1'b1 || status[25] !== 1'b0)
      fail($sformatf("controls_current %b and core_reset %b, expected 1 and 0", status[24], status[25]));
    if (status[19:16] !== 4'b0000)
      fail($sformatf("encoder states read %0d %0d, expected 0", status[17:16], status[19:18]));
    for (int lane = 0; lane < lane_count; lane++) begin
      state_read[lane] = int'(status[20 + 2 * lane +: 2]);
      if (state >= 0 && status[20 + 2 * lane +: 2] !== 2'(state))
        fail($sformatf("dec%0d state reads %0d, expected %0d", lane, status[20 + 2 * lane +: 2], state));
      if (counts && status[48 + 48 * lane +: 16] !== 16'(expect_errors[lane]))
        fail($sformatf("dec%0d format error counter reads %0d, expected %0d", lane, status[48 + 48 * lane +: 16],
                       expect_errors[lane]));
    end
  endtask

  // Capture, shift the image in while the status comes out, then update
  // if asked
  task automatic ring_access(input logic [127:0] image, input bit update, input int state, input bit counts);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_bits = 0;
    for (int i = 127; i >= 0; i--)
      ring_step(image[i], 1'b1, 1'b0, 1'b0);
    repeat (3)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    if (ring_bits != 128)
      fail($sformatf("ring returned %0d bits for 128 shifts", ring_bits));
    check_status(ring_read, state, counts);
    if (update) begin
      ring_step(1'b0, 1'b0, 1'b0, 1'b1);
      ring_enables   = image[3:0];
      ring_row_words = int'(image[9:4]);
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  // Both decoders on, with the counters cleared. The capture before the
  // update finds both off, at least a microsecond after the last disable.
  task automatic enable_decoders();
    bit waiting;

    ring_access(control_image(1'b1, 1'b1), 1'b1, StateOff, 1'b0);
    waiting = 1'b1;
    for (int count = 0; count < 2000 && waiting; count++) begin
      @(posedge clk);
      waiting = (lnk_tready[0] !== 1'b1 || lnk_tready[1] !== 1'b1);
    end
    if (waiting)
      fail("decoder inputs not open 2000 cycles after the enable");

    // The status snapshot is up to about 100 ns old, so the next capture
    // waits until it shows the new controls
    repeat (15)
      @(negedge ring_clk);
  endtask

  // The update alone, on the next ring edge
  task automatic issue_disable(output int issue, output realtime issue_ns);
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    issue          = cycle;
    issue_ns       = $realtime;
    ring_enables   = 4'b0000;
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // Disable with the status of a running variant, then the stop time. The
  // status snapshot is up to about 100 ns old, so the capture waits for it
  // to hold the last words of a short variant.
  task automatic disable_decoders();
    repeat (15)
      @(negedge ring_clk);
    ring_access(control_image(1'b0, 1'b0), 1'b1, StateRunning, 1'b1);
    #(StopLimitNs - 2 * RingPeriodNs);
  endtask

  // Only a core reset ends a stop that never finishes
  task automatic core_reset();
    rst_n = 1'b0;
    #(ResetNs);
    rst_n = 1'b1;
    repeat (30)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    recoveries++;
  endtask

  // ==========================================================================
  // Analysis
  // ==========================================================================

  function automatic bit back_to_back(input int lane, input int first);
    for (int j = first + 1; j < link_count[lane] && link_row[lane][j] == link_row[lane][first]; j++) begin
      if (link_gap[lane][j] != 0 || link_phase[lane][j] != link_phase[lane][first])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_pixels(input int lane, input string label);
    int count;
    int faults;
    int cause;

    count  = (received[lane] < expect_count[lane]) ? received[lane] : expect_count[lane];
    faults = 0;
    for (int k = 0; k < count; k++) begin
      if (out_word[lane][k] !== expect_word[lane][k]) begin
        if (faults < 3)
          fail($sformatf("%s dec%0d: pixel word %0d (row %0d word %0d) at cycle %0d is %s, expected %s", label, lane,
                         k, k / row_words, k % row_words, out_cycle[lane][k], pixel_text(out_word[lane][k]),
                         pixel_text(expect_word[lane][k])));
        faults++;
      end
    end
    if (faults > 3)
      fail($sformatf("%s dec%0d: %0d pixel words differ", label, lane, faults));
    if (received[lane] != expect_count[lane]) begin
      fail($sformatf("%s dec%0d sent %0d pixel words, expected %0d", label, lane, received[lane],
                     expect_count[lane]));
      if (received[lane] > expect_count[lane] && expect_count[lane] < MaxPixels)
        $display("  first word beyond: %s at cycle %0d", pixel_text(out_word[lane][expect_count[lane]]),
                 out_cycle[lane][expect_count[lane]]);
    end

    // No pixel word before the transfer of the link word that makes it due
    for (int k = 0; k < count; k++) begin
      cause = expect_cause[lane][k];
      if (cause >= sent[lane] || out_cycle[lane][k] <= taken_cycle[lane][cause]) begin
        fail($sformatf("%s dec%0d: pixel word %0d sent at cycle %0d, before link word %0d that makes it due %s",
                       label, lane, k, out_cycle[lane][k], cause,
                       (cause >= sent[lane]) ? "was taken" : $sformatf("was taken at %0d", taken_cycle[lane][cause])));
        break;
      end
    end
  endtask

  // Words to send and latency bound at every row start taken
  task automatic check_rows(input int lane, input string label, output string summary);
    int pointer;
    int owed;
    int first;
    int delay;
    int most_owed;
    int most_latency;
    int judged;
    int started;
    int exempt;
    int over_owed;
    int over_latency;
    int latency_row;

    pointer      = 0;
    most_owed    = -1;
    most_latency = -1;
    judged       = 0;
    started      = 0;
    exempt       = 0;
    over_owed    = 0;
    over_latency = 0;
    latency_row  = -1;
    for (int i = 0; i < sent[lane] && i < link_count[lane]; i++) begin
      if (!link_flags[lane][i][FlagRowStart])
        continue;
      started++;
      while (pointer < received[lane] && pointer < MaxPixels && out_cycle[lane][pointer] <= taken_cycle[lane][i])
        pointer++;
      if (link_flags[lane][i][FlagExempt]) begin
        exempt++;
        continue;
      end

      // Words of earlier rows still to send after the edge of the transfer
      owed = link_owed[lane][i] - pointer;
      if (owed > most_owed)
        most_owed = owed;
      if (owed > worst_owed) begin
        worst_owed    = owed;
        worst_owed_at = $sformatf("%s dec%0d row %0d", label, lane, link_row[lane][i]);
      end
      if (owed > OwedLimit) begin
        over_owed++;
        fail($sformatf("%s dec%0d row %0d: first link word taken at cycle %0d with %0d words of earlier rows to send",
                       label, lane, link_row[lane][i], taken_cycle[lane][i], owed));
      end

      // Latency of a row whose own link words came back to back. A row
      // whose first pixel word is wrong has failed already and is not timed.
      first = link_owed[lane][i];
      if (!link_flags[lane][i][FlagJudged] || !back_to_back(lane, i) || first >= received[lane] || first >= MaxPixels)
        continue;
      if (out_word[lane][first] !== expect_word[lane][first])
        continue;
      judged++;
      delay = out_cycle[lane][first] - taken_cycle[lane][i];
      if (delay > most_latency) begin
        most_latency = delay;
        latency_row  = link_row[lane][i];
      end
      if (delay > worst_latency) begin
        worst_latency    = delay;
        worst_latency_at = $sformatf("%s dec%0d row %0d", label, lane, link_row[lane][i]);
      end
      if (delay > LatencyLimit) begin
        over_latency++;
        fail($sformatf("%s dec%0d row %0d: first pixel word at cycle %0d, %0d cycles after its first link word",
                       label, lane, link_row[lane][i], out_cycle[lane][first], delay));
      end
    end
    rows_started   += started;
    rows_judged    += judged;
    rows_exempt    += exempt;
    owed_faults    += over_owed;
    latency_faults += over_latency;
    summary = $sformatf("%0d row starts (%0d exempt), most owed %0d (%0d over %0d), %0d rows judged, latency %0d at row %0d (%0d over %0d)",
                        started, exempt, most_owed, over_owed, OwedLimit, judged, most_latency, latency_row,
                        over_latency, LatencyLimit);
  endtask

  function automatic int row_links(input int lane, input int first);
    int count;
    count = 1;
    while (first + count < link_count[lane] && link_row[lane][first + count] == link_row[lane][first])
      count++;
    return count;
  endfunction

  // First cycle, from the transfer of link word i - 1 on, in which a
  // transfer of link word i would leave at most OwedLimit words of earlier
  // rows to send after its edge, the word sent at that edge counting as
  // sent. -1 when those words were never all sent. When that is the cycle
  // of word i - 1 itself, word i cannot be offered by then.
  function automatic int admit_cycle(input int lane, input int i);
    int admit;
    int need;

    admit = taken_cycle[lane][i - 1];
    need  = link_owed[lane][i] - OwedLimit;
    if (need > 0) begin
      if (need > received[lane] || need > MaxPixels)
        return -1;
      if (out_cycle[lane][need - 1] > admit)
        admit = out_cycle[lane][need - 1];
    end
    return admit;
  endfunction

  // Words of earlier rows still to send after the edge of the transfer of
  // link word i. The pixel words go out in order, so a binary search finds
  // the last one sent by then.
  function automatic int words_left(input int lane, input int i);
    int low;
    int high;
    int middle;

    low  = 0;
    high = (received[lane] < MaxPixels) ? received[lane] : MaxPixels;
    while (low < high) begin
      middle = (low + high) / 2;
      if (out_cycle[lane][middle] <= taken_cycle[lane][i])
        low = middle + 1;
      else
        high = middle;
    end
    return link_owed[lane][i] - low;
  endfunction

  // Whether the pair of the row at link word i and the row before, at link
  // word start, is judged for a gap, and the row's admit cycle
  function automatic bit pair_judged(input int lane, input int start, input int i, output int admit);
    int first;

    admit = -1;
    if (!link_flags[lane][i][FlagJudged] || link_flags[lane][i][FlagBroken]
        || !link_flags[lane][start][FlagJudged] || link_flags[lane][start][FlagBroken])
      return 1'b0;

    // Row before complete and sent without a gap
    first = link_owed[lane][i];
    if (first >= received[lane] || first >= MaxPixels || first - link_owed[lane][start] != row_words)
      return 1'b0;
    for (int k = link_owed[lane][start] + 1; k < first; k++) begin
      if (out_cycle[lane][k] != out_cycle[lane][k - 1] + 1)
        return 1'b0;
    end

    // Both rows back to back, neither with more link words than pixel words
    if (link_row[lane][i - 1] != link_row[lane][start] || !link_word[lane][i - 1][128]
        || !back_to_back(lane, i) || row_links(lane, i) > row_words
        || !back_to_back(lane, start) || row_links(lane, start) > row_words)
      return 1'b0;

    // Offered by the admit cycle
    admit = admit_cycle(lane, i);
    return admit >= 0 && offer_cycle[lane][i] >= 0 && offer_cycle[lane][i] <= admit;
  endfunction

  // A row must follow the row before without a gap when neither row is
  // exempt, broken or dropped, the row before was sent without a gap, the
  // link words of both rows were offered back to back, the row's first one
  // by the cycle in which the 7-word rule admits it, and neither row has
  // more link words than pixel words. Gaps at the other row boundaries are
  // only counted.
  task automatic check_gaps(input int lane, input string label, output string summary);
    bit judged_at [int];
    int latest;
    int first;
    int start;
    int admit;
    int gap;
    int pairs;
    int faults;
    int longest;
    int unjudged;
    int offered;
    int missed;

    latest   = -1;
    pairs    = 0;
    faults   = 0;
    longest  = 0;
    unjudged = 0;
    offered  = 0;
    missed   = 0;
    for (int i = 0; i < sent[lane] && i < link_count[lane]; i++) begin
      if (!link_flags[lane][i][FlagRowStart])
        continue;
      start  = latest;
      latest = i;
      if (start < 0)
        continue;
      if (link_gap[lane][i] == 0)
        offered++;
      if (!pair_judged(lane, start, i, admit)) begin
        if (steady && link_gap[lane][i] == 0) begin
          missed++;
          if (missed <= 3)
            fail($sformatf("%s dec%0d row %0d: offered right after row %0d and not judged for a gap", label, lane,
                           link_row[lane][i], link_row[lane][start]));
        end
        continue;
      end

      first = link_owed[lane][i];
      pairs++;
      judged_at[first] = 1'b1;
      gap = out_cycle[lane][first] - out_cycle[lane][first - 1] - 1;
      if (gap > 0) begin
        faults++;
        if (gap > longest)
          longest = gap;
        fail($sformatf("%s dec%0d row %0d: %0d cycles without a pixel word after row %0d, first word at cycle %0d, first link word offered at %0d, admitted from %0d, taken at %0d with %0d words to send",
                       label, lane, link_row[lane][i], gap, link_row[lane][start], out_cycle[lane][first],
                       offer_cycle[lane][i], admit, taken_cycle[lane][i], words_left(lane, i)));
      end
    end

    // In a steady variant every row offered right after the row before is
    // judged
    if (missed > 0)
      fail($sformatf("%s dec%0d: %0d of %0d row pairs offered back to back not judged for gaps", label, lane, missed,
                     offered));

    // Gaps at row boundaries that were not judged
    for (int k = 1; k < received[lane] && k < MaxPixels; k++) begin
      if (out_word[lane][k - 1][128] && out_cycle[lane][k] > out_cycle[lane][k - 1] + 1 && !judged_at.exists(k))
        unjudged++;
    end

    pairs_judged  += pairs;
    gap_faults    += faults;
    gaps_unjudged += unjudged;
    if (longest > longest_gap)
      longest_gap = longest;
    summary = $sformatf("%0d gaps in %0d row pairs judged (longest %0d), %0d gaps between rows not judged", faults,
                        pairs, longest, unjudged);
  endtask

  // One line for each row start of lane 0
  task automatic print_rows(input string label);
    int    pointer;
    int    first;
    int    start;
    int    admit;
    string timing;
    string judged;
    string exempt;
    string pair;

    pointer = 0;
    start   = -1;
    for (int i = 0; i < sent[0] && i < link_count[0]; i++) begin
      if (!link_flags[0][i][FlagRowStart])
        continue;
      while (pointer < received[0] && pointer < MaxPixels && out_cycle[0][pointer] <= taken_cycle[0][i])
        pointer++;
      judged = "not judged";
      if (link_flags[0][i][FlagJudged] && back_to_back(0, i))
        judged = "judged";
      exempt = "";
      if (link_flags[0][i][FlagExempt])
        exempt = " (exempt)";
      pair = "";
      if (start >= 0) begin
        pair = pair_judged(0, start, i, admit) ? "pair judged" : "pair not judged";
        pair = $sformatf(", admitted from %0d, %s", admit_cycle(0, i), pair);
      end
      start  = i;
      first  = link_owed[0][i];
      timing = "no pixel word";
      if (first < received[0] && first < MaxPixels)
        timing = $sformatf("first pixel word at %0d (%0d cycles, %s), last word before at %0d", out_cycle[0][first],
                           out_cycle[0][first] - taken_cycle[0][i], judged, (first > 0) ? out_cycle[0][first - 1] : -1);
      $display("  %s row %0d%s: link word %0d offered at %0d, taken at %0d with %0d words to send%s, %s", label,
               link_row[0][i], exempt, i, offer_cycle[0][i], taken_cycle[0][i], link_owed[0][i] - pointer, pair,
               timing);
    end
  endtask

  task automatic analyse(input string label);
    string summary;
    string gaps;
    int    span;

    for (int lane = 0; lane < lane_count; lane++) begin
      check_pixels(lane, label);
      check_rows(lane, label, summary);
      check_gaps(lane, label, gaps);
      span = 0;
      if (received[lane] > 0 && received[lane] <= MaxPixels)
        span = out_cycle[lane][received[lane] - 1] - out_cycle[lane][0] + 1;
      $display("%s dec%0d: %0d of %0d link words taken, %0d of %0d pixel words in %0d cycles, %0d underrun cycles, %s, %s",
               label, lane, sent[lane], link_count[lane], received[lane], expect_count[lane], span, missing[lane],
               summary, gaps);
    end
    if (show_rows)
      print_rows(label);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Every link word offered from the start, all taken
  task automatic run_flow(input string label);
    bit done;

    clear_run();
    enable_decoders();
    release_cycle[0] = cycle + 1;
    offer_on         = 1'b1;
    wait_for(-1, -1, 3000, done);
    if (!done) begin
      for (int lane = 0; lane < lane_count; lane++)
        fail($sformatf("%s dec%0d stalled with %0d of %0d link words taken and %0d of %0d pixel words sent",
                       label, lane, sent[lane], link_count[lane], received[lane], expect_count[lane]));
    end
    wait_until(cycle + 50);
    offer_on = 1'b0;
    disable_decoders();
    analyse(label);
  endtask

  // With the inputs open and nothing offered, the disable closes them at
  // once. The first cycle with tready low, less one, less the issue cycle,
  // is the latency from the issue to the pending cycle.
  task automatic calibrate();
    int      issue;
    realtime issue_ns;

    link_count[0] = 0;
    link_count[1] = 0;
    clear_run();
    enable_decoders();
    ring_access(control_image(1'b0, 1'b0), 1'b0, AnyState, 1'b0);
    fall_from  = cycle + 1;
    fall_watch = 1'b1;
    issue_disable(issue, issue_ns);
    wait_until(issue + 300);
    fall_watch = 1'b0;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (ready_fall[lane] <= issue) begin
        fail($sformatf("dec%0d tready low at cycle %0d, before the disable at %0d", lane, ready_fall[lane], issue));
        ready_fall[lane] = issue + 1;
      end
      latency[lane] = ready_fall[lane] - 1 - issue;
    end
    $display("calibration: the disable is pending %0d and %0d cycles after the issuing ring edge", latency[0],
             latency[1]);
    calibrated = 1'b1;
    #(StopLimitNs);
  endtask

  // The broken row's first link words, the disable once their pixel words
  // are out, phase 1 words with the disable pending, the status read 1 us
  // after the last event, then the rest of the stream, which must stay
  // untaken
  task automatic run_stop(input string label);
    int      issue;
    realtime issue_ns;
    realtime event_ns;
    int      phase_links [3];
    int      early_pixels;
    int      pending;
    int      state_stop [Lanes];
    bit      done;
    string   text;

    for (int phase = 0; phase < 3; phase++) begin
      phase_links[phase] = 0;
      for (int i = 0; i < link_count[0]; i++) begin
        if (link_phase[0][i] <= phase)
          phase_links[phase]++;
      end
    end
    early_pixels = 0;
    for (int k = 0; k < expect_count[0]; k++) begin
      if (expect_cause[0][k] < phase_links[0])
        early_pixels++;
    end

    clear_run();
    enable_decoders();
    ring_access(control_image(1'b0, 1'b0), 1'b0, AnyState, 1'b0);

    // Phase 0
    release_cycle[0] = cycle + 1;
    offer_on         = 1'b1;
    wait_for(phase_links[0], early_pixels, 1000, done);
    if (!done)
      fail($sformatf("%s: the first %0d link words or their %0d pixel words did not pass", label, phase_links[0],
                     early_pixels));
    wait_until(cycle + 20);

    // Disable
    fall_from  = cycle + 1;
    fall_watch = 1'b1;
    issue_disable(issue, issue_ns);
    event_ns = issue_ns;
    pending  = issue + ((latency[0] > latency[1]) ? latency[0] : latency[1]);
    if (phase_links[1] == phase_links[0]) begin
      for (int lane = 0; lane < lane_count; lane++)
        ready_low_from[lane] = issue + latency[lane] + 2;
      ready_watch = 1'b1;
    end else begin
      wait_until(pending + 4);
      phase_open       = 1;
      release_cycle[1] = cycle + 1;
      wait_for(phase_links[1], 0, 500, done);
      if (!done) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (sent[lane] < phase_links[1])
            fail($sformatf("%s dec%0d took %0d of the %0d link words offered with a row open", label, lane,
                           sent[lane], phase_links[1]));
        end
      end
      event_ns = $realtime;
    end

    // Status 1 us on
    #(event_ns + StopLimitNs - 2 * RingPeriodNs - $realtime);
    ring_access(control_image(1'b0, 1'b0), 1'b0, StateOff, 1'b1);
    state_stop = state_read;
    text = $sformatf("state %0d %0d after 1 us", state_read[0], state_read[1]);

    // Late words
    #(LateOfferNs);
    phase_open       = 2;
    release_cycle[2] = cycle + 1;
    wait_until(cycle + 300);
    offer_on    = 1'b0;
    ready_watch = 1'b0;
    fall_watch  = 1'b0;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (sent[lane] > phase_links[1])
        fail($sformatf("%s dec%0d took %0d link words offered after the stop was read, first at cycle %0d", label,
                       lane, sent[lane] - phase_links[1], taken_cycle[lane][phase_links[1]]));
      if (ready_fall[lane] < 0)
        text = {text, $sformatf(", dec%0d tready never low", lane)};
      else if (phase_links[1] > phase_links[0] && sent[lane] >= phase_links[1])
        text = {text, $sformatf(", dec%0d tready low from issue+%0d, %0d cycles after the last word with a row open",
                                lane, ready_fall[lane] - issue, ready_fall[lane] - taken_cycle[lane][phase_links[1] - 1])};
      else
        text = {text, $sformatf(", dec%0d tready low from issue+%0d", lane, ready_fall[lane] - issue)};
      text = {text, $sformatf(", %0d late words taken", sent[lane] - phase_links[1])};
    end

    // A stop still open later is ended by a core reset
    if (state_read[0] != StateOff || state_read[1] != StateOff) begin
      #(5000.0);
      ring_access(control_image(1'b0, 1'b0), 1'b0, AnyState, 1'b0);
      text = {text, $sformatf(", state %0d %0d after 6.5 us more", state_read[0], state_read[1])};
      if (state_read[0] != StateOff || state_read[1] != StateOff)
        core_reset();
    end
    $display("%s: %s", label, text);
    stop_figures = {stop_figures, (stop_figures == "") ? "" : ",", $sformatf(" %s %0d %0d", label, state_stop[0],
                                                                             state_stop[1])};
    analyse(label);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic run_file_case();
    string       name;
    int          shifts_only;
    int          format_errors;
    int          kind;
    int          links;
    int          pixels;
    int          variant;
    string       path;

    path = $sformatf("%s/%s/meta.hex", case_folder, case_name);
    $readmemh(path, meta_record);
    if ($isunknown(meta_record[0]) || meta_record[0][63:56] == 8'd0) begin
      fail($sformatf("no variants in %s", path));
      return;
    end
    variant = 0;
    while (variant < MaxVariants && !$isunknown(meta_record[variant]) && meta_record[variant][63:56] != 8'd0) begin
      name          = record_name(meta_record[variant][191:64]);
      row_words     = int'(meta_record[variant][63:56]);
      shifts_only   = int'(meta_record[variant][55:48]);
      format_errors = int'(meta_record[variant][47:40]);
      kind          = int'(meta_record[variant][39:32]);
      links         = int'(meta_record[variant][31:16]);
      pixels        = int'(meta_record[variant][15:0]);
      variant++;
      if (shifts_only != 0 && shifts_only != SHIFTS) begin
        $display("variant %s: skipped, it needs SHIFTS %0d", name, shifts_only);
        variants_skipped++;
        continue;
      end
      $display("variant %s: row_words %0d, %0d link words, %0d pixel words, %0d format errors", name, row_words, links,
               pixels, format_errors);
      if (kind == KindStop && !calibrated)
        calibrate();
      load_variant(name, links, pixels, format_errors);
      steady = (kind == KindSteady);
      if (kind == KindStop)
        run_stop(name);
      else
        run_flow(name);
      variants_run++;
    end
  endtask

  // Several thousand legal rows in each lane at row_words 8, 30 and 32
  task automatic run_random_case();
    int sizes [3];
    int rows  [3];

    sizes = '{8, 30, 32};
    rows  = '{1500, 800, 800};
    steady = 1'b0;
    for (int size = 0; size < 3; size++) begin
      row_words = sizes[size];
      for (int lane = 0; lane < lane_count; lane++)
        build_random(lane, row_words, rows[size]);
      $display("segment row_words %0d: %0d rows, %0d and %0d link words", row_words, rows[size], link_count[0],
               link_count[1]);
      run_flow($sformatf("rw%0d", row_words));
      variants_run++;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic initialize();
    rst_n            = 1'b0;
    ring_rst_n       = 1'b0;
    ring_in_sdata    = 1'b0;
    ring_in_shift    = 1'b0;
    ring_in_capture  = 1'b0;
    ring_in_update   = 1'b0;
    ring_read        = '0;
    ring_bits        = 0;
    ring_enables     = '0;
    ring_row_words   = 32;
    lane_count       = Lanes;
    cycle            = 0;
    errors           = 0;
    error_reports    = 0;
    finished         = 1'b0;
    reset_done       = 1'b0;
    calibrated       = 1'b0;
    row_words        = 32;
    worst_owed       = -1;
    worst_owed_at    = "none";
    worst_latency    = -1;
    worst_latency_at = "none";
    owed_faults      = 0;
    latency_faults   = 0;
    rows_started     = 0;
    rows_judged      = 0;
    rows_exempt      = 0;
    pairs_judged     = 0;
    gap_faults       = 0;
    longest_gap      = 0;
    gaps_unjudged    = 0;
    variants_run     = 0;
    variants_skipped = 0;
    recoveries       = 0;
    stop_figures     = "";
    for (int lane = 0; lane < Lanes; lane++) begin
      lnk_tdata[lane]      = '0;
      lnk_tvalid[lane]     = 1'b0;
      lnk_tlast[lane]      = 1'b0;
      lnk_tuser[lane]      = 1'b0;
      link_count[lane]     = 0;
      expect_count[lane]   = 0;
      unknown_faults[lane] = 0;
      latency[lane]        = 0;
      state_read[lane]     = 0;
    end
    clear_run();
  endtask

  initial begin : main
    int seed;

    initialize();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "random";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/decrules";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    show_rows = $test$plusargs("rows");
    random_state = 32'h6d2b79f5 ^ (32'(seed) * 32'h9e3779b9);
    $display("case %s, clk period %0.4f ns, SHIFTS %0d", case_name, period_ns, SHIFTS);
    clocks_ready = 1'b1;

    // Both resets at twice their minimum length
    #(ResetNs);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    reset_done = 1'b1;

    // The ring sends its default controls after the reset
    repeat (16)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);

    if (case_name == "random")
      run_random_case();
    else
      run_file_case();

    // Every decoder off at the end
    ring_access(control_image(1'b0, 1'b0), 1'b0, StateOff, 1'b0);
    report_case($sformatf("%0d variants (%0d skipped), %0d over %0d words, %0d over %0d cycles, %0d gaps in %0d row pairs judged (longest %0d), %0d gaps between rows not judged, %0d row starts (%0d exempt), most owed %0d (%s), %0d rows judged, latency %0d (%s), %0d core resets%s",
                          variants_run, variants_skipped, owed_faults, OwedLimit, latency_faults, LatencyLimit,
                          gap_faults, pairs_judged, longest_gap, gaps_unjudged, rows_started, rows_exempt, worst_owed,
                          worst_owed_at, rows_judged, worst_latency, worst_latency_at, recoveries,
                          (stop_figures == "") ? "" : {", states after 1 us:", stop_figures}));
    finish_run();
  end

  // Watchdog
  initial begin
    #5_000_000.0;
    fail("watchdog: the case did not end within 5 ms");
    report_case("watchdog");
    finish_run();
  end

endmodule
