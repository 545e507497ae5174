// ============================================================================
// rlc_stop_drop_tb.sv             stop rule, with a stop during a drop
// ============================================================================

module rlc_stop_drop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int Directions = 4;
  localparam int MaxWords   = 400;
  localparam int MaxCycles  = 4096;
  localparam int MaxRows    = 16;
  localparam int MaxNibbles = 2048;
  localparam int ErrorLimit = 40;
  localparam int Unbounded  = 1 << 30;

  // Direction d: 0 and 1 are the encoders of lanes 0 and 1, 2 and 3 their
  // decoders, in the order of the ring's enable bits and state fields.
  localparam int StateOff      = 0;
  localparam int StateStarting = 1;
  localparam int StateRunning  = 2;

  localparam real RingPeriodNs = 10.0;
  localparam real ResetNs      = 80.0;

  // ==========================================================================
  // Ports of the slice
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;

  logic [127:0] in_tdata     [Directions];
  logic         in_tvalid    [Directions];
  logic         in_tlast     [Directions];
  logic         in_tuser     [Directions];
  wire          in_tready    [Directions];

  wire  [127:0] out_tdata    [Directions];
  wire          out_tvalid   [Directions];
  wire          out_tlast    [Directions];
  wire          out_tuser    [Directions];
  wire          out_underrun [Directions];
  logic         out_tready   [Directions];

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

  assign out_underrun[0] = 1'b0;
  assign out_underrun[1] = 1'b0;

  rlc_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .pix_enc0_tdata    (in_tdata[0]),
    .pix_enc0_tvalid   (in_tvalid[0]),
    .pix_enc0_tlast    (in_tlast[0]),
    .pix_enc0_tuser    (in_tuser[0]),
    .pix_enc0_tready   (in_tready[0]),
    .pix_enc1_tdata    (in_tdata[1]),
    .pix_enc1_tvalid   (in_tvalid[1]),
    .pix_enc1_tlast    (in_tlast[1]),
    .pix_enc1_tuser    (in_tuser[1]),
    .pix_enc1_tready   (in_tready[1]),
    .lnk_enc0_tdata    (out_tdata[0]),
    .lnk_enc0_tvalid   (out_tvalid[0]),
    .lnk_enc0_tlast    (out_tlast[0]),
    .lnk_enc0_tuser    (out_tuser[0]),
    .lnk_enc0_tready   (out_tready[0]),
    .lnk_enc1_tdata    (out_tdata[1]),
    .lnk_enc1_tvalid   (out_tvalid[1]),
    .lnk_enc1_tlast    (out_tlast[1]),
    .lnk_enc1_tuser    (out_tuser[1]),
    .lnk_enc1_tready   (out_tready[1]),
    .lnk_dec0_tdata    (in_tdata[2]),
    .lnk_dec0_tvalid   (in_tvalid[2]),
    .lnk_dec0_tlast    (in_tlast[2]),
    .lnk_dec0_tuser    (in_tuser[2]),
    .lnk_dec0_tready   (in_tready[2]),
    .lnk_dec1_tdata    (in_tdata[3]),
    .lnk_dec1_tvalid   (in_tvalid[3]),
    .lnk_dec1_tlast    (in_tlast[3]),
    .lnk_dec1_tuser    (in_tuser[3]),
    .lnk_dec1_tready   (in_tready[3]),
    .pix_dec0_tdata    (out_tdata[2]),
    .pix_dec0_tvalid   (out_tvalid[2]),
    .pix_dec0_tlast    (out_tlast[2]),
    .pix_dec0_tuser    (out_tuser[2]),
    .pix_dec0_underrun (out_underrun[2]),
    .pix_dec1_tdata    (out_tdata[3]),
    .pix_dec1_tvalid   (out_tvalid[3]),
    .pix_dec1_tlast    (out_tlast[3]),
    .pix_dec1_tuser    (out_tuser[3]),
    .pix_dec1_underrun (out_underrun[3]),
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

  // Loops that call the run and analysis tasks count to these variables
  // rather than to constants, so that a simulator that inlines tasks does
  // not unroll them.
  int           direction_count;
  int           lane_count;

  // Case settings
  string        case_name;
  real          period_ns;
  bit           clocks_ready;
  bit           reset_done;
  int           row_words;
  logic [3:0]   mask;
  int           errors;
  int           error_reports;
  bit           finished;
  int unsigned  random_state;

  // Streams offered to the inputs, with the row and word of each entry
  // (row -1 for filler that no stripe holds)
  logic [129:0] stream       [Directions][MaxWords];
  int           stream_row   [Directions][MaxWords];
  int           stream_word  [Directions][MaxWords];
  int           stream_count [Directions];
  bit           stream_full  [Directions][MaxWords];
  logic [129:0] row_pixels   [2][MaxRows][32];

  // Sources and monitors
  int           cycle;
  bit           offer_on;
  int           start_at;
  int           sent          [Directions];
  int           taken_cycle   [Directions][MaxWords];
  int           received      [Directions];
  logic [129:0] out_words     [Directions][MaxWords];
  int           out_cycle     [Directions][MaxWords];
  int           underrun_seen [Directions];
  bit           closed_watch  [Directions];
  int           closed_faults [Directions];
  int           unknown_faults[Directions];

  // Time of the last rising clk edge and the clk period measured from the
  // first one
  real          rise_ns;
  real          first_rise_ns;
  real          clock_ns;

  // Per-cycle record of a run from run_base
  bit           recording;
  int           run_base;
  bit           valid_log     [Directions][MaxCycles];
  bit           ready_log     [Directions][MaxCycles];

  // Stop timing
  int           ring_wait;
  int           latency       [Directions];
  int           run_count;

  // Findings of the last run of each direction. A word may_end is a
  // permitted last word that does not mark a point with no row open.
  bit           closing       [Directions][MaxWords];
  bit           may_end       [Directions][MaxWords];
  int           literals      [Directions];
  int           framing_run   [Directions];
  int           framing_total [2];
  int           format_run    [Directions];
  int           format_total  [2];
  logic [129:0] expected      [Directions][MaxWords];
  int           expected_count[Directions];
  int           framing_stalls[Directions];

  // Pending positions: index 0 is before the stream, index i + 1 word i
  bit           covered       [Directions][MaxWords + 1];
  bit           required      [Directions][MaxWords + 1];
  int           known_offset  [Directions][MaxWords];

  // Ring
  logic [127:0] ring_read;
  int           ring_bits;
  logic [3:0]   ring_enables;
  int           ring_row_words;

  // Token assembly
  logic [3:0]   nibbles [MaxNibbles];
  int           nibble_count;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string text);
    errors++;
    if (error_reports < ErrorLimit)
      $display("ERROR at cycle %0d: %s", cycle, text);
    error_reports++;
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

  function automatic string direction_name(input int d);
    case (d)
      0:       return "enc0";
      1:       return "enc1";
      2:       return "dec0";
      default: return "dec1";
    endcase
  endfunction

  // Stream word i of direction d as row.word, or f<i> for filler
  function automatic string position(input int d, input int index);
    if (index == -2)
      return "none";
    if (index < 0)
      return "before";
    if (index >= stream_count[d])
      return "end";
    if (stream_row[d][index] < 0)
      return $sformatf("f%0d", index);
    return $sformatf("r%0d.%0d", stream_row[d][index], stream_word[d][index]);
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

  // Pixel 31 is 9, so that no word is zero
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
  // Tokens and link words
  // ==========================================================================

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

  // Copy at shift 0
  task automatic put_copy(input int length);
    logic [131:0] token;
    token       = '0;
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

  function automatic int link_count();
    return (nibble_count + 31) / 32;
  endfunction

  // Link word k of the nibbles held, padded with 1111
  function automatic logic [127:0] link_data(input int k);
    logic [127:0] data;
    data = '1;
    for (int q = 0; q < 32 && 32 * k + q < nibble_count; q++)
      data[4 * q +: 4] = nibbles[32 * k + q];
    return data;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  task automatic clear_streams();
    for (int d = 0; d < Directions; d++) begin
      stream_count[d] = 0;
      for (int i = 0; i <= MaxWords; i++)
        required[d][i] = 1'b0;
    end
  endtask

  task automatic add_word(input int d, input logic [129:0] word, input int row, input int index);
    if (stream_count[d] >= MaxWords) begin
      fail($sformatf("%s stream longer than %0d words", direction_name(d), MaxWords));
      return;
    end
    stream[d][stream_count[d]]      = word;
    stream_full[d][stream_count[d]] = 1'b0;
    stream_row[d][stream_count[d]]  = row;
    stream_word[d][stream_count[d]] = index;
    stream_count[d]++;
  endtask

  // Pixel rows in which every word holds value. A stripe of such rows
  // codes as a literal and dict tokens in its first row, or one copy run
  // if value is 0, and one copy run at shift 0 in every later row.
  task automatic add_pixel_rows(input int d, input logic [127:0] value, input int rows, input bit stripe,
                                inout int row);
    for (int r = 0; r < rows; r++) begin
      for (int k = 0; k < row_words; k++)
        add_word(d, {stripe && r == 0 && k == 0, k == row_words - 1, value}, row, k);
      row++;
    end
  endtask

  // Words with neither tuser nor tlast, which a direction drops while it
  // waits for a stripe start
  task automatic add_filler(input int d, input int count);
    for (int i = 0; i < count; i++)
      add_word(d, {2'b00, random_word()}, -1, i);
  endtask

  // Link rows of literals, which the decoder takes as fast as the link
  // offers them. With copies, a copy of one word at shift 0 stands in every
  // fourth word, so the decoder takes fewer link words than it sends pixel
  // words and holds its link input in some cycles.
  task automatic add_link_rows(input int d, input int rows, input bit copies, inout int row);
    logic [127:0] previous [32];
    logic [127:0] current  [32];
    int           lane;
    int           count;

    lane = d - 2;
    for (int k = 0; k < row_words; k++)
      previous[k] = '0;
    for (int r = 0; r < rows; r++) begin
      nibble_count = 0;
      for (int k = 0; k < row_words; k++) begin
        if (copies && k % 4 == 3) begin
          put_copy(1);
          current[k] = previous[k];
        end else begin
          current[k] = random_word();
          put_literal(current[k]);
        end
        row_pixels[lane][row][k] = {r == 0 && k == 0, k == row_words - 1, current[k]};
      end
      count = link_count();
      for (int j = 0; j < count; j++)
        add_word(d, {r == 0 && j == 0, j == count - 1, link_data(j)}, row, j);
      for (int k = 0; k < row_words; k++)
        previous[k] = current[k];
      row++;
    end
  endtask

  // Required pending positions by row and word; word -1 is before the stream
  task automatic require(input int d, input int row, input int first, input int last);
    if (row < 0 && first < 0) begin
      required[d][0] = 1'b1;
      return;
    end
    for (int i = 0; i < stream_count[d]; i++) begin
      if (stream_row[d][i] == row && stream_word[d][i] >= first && stream_word[d][i] <= last)
        required[d][i + 1] = 1'b1;
    end
  endtask

  task automatic require_index(input int d, input int first, input int last);
    for (int i = first; i <= last && i < stream_count[d]; i++)
      required[d][i + 1] = 1'b1;
  endtask

  // ==========================================================================
  // Sources and monitors
  // ==========================================================================

  // Inputs change on the falling edge, one half period clear of sampling.
  // The source withdraws its word only after the analysis of a run, when
  // the direction is off.
  always @(negedge clk) begin : drivers
    for (int d = 0; d < Directions; d++) begin
      if (offer_on && mask[d] && cycle >= start_at && sent[d] < stream_count[d]) begin
        in_tvalid[d] = 1'b1;
        in_tuser[d]  = stream[d][sent[d]][129];
        in_tlast[d]  = stream[d][sent[d]][128];
        in_tdata[d]  = stream[d][sent[d]][127:0];
      end else begin
        in_tvalid[d] = 1'b0;
      end
    end
  end

  task automatic watch_direction(input int d);
    bit valid;
    bit ready;
    int offset;

    if (!reset_done)
      return;
    valid = (in_tvalid[d] === 1'b1);
    ready = (in_tready[d] === 1'b1);

    // Known controls
    if ($isunknown({in_tready[d], out_tvalid[d], out_tlast[d], out_tuser[d], out_underrun[d]})) begin
      if (unknown_faults[d] == 0)
        fail($sformatf("%s has an unknown control output", direction_name(d)));
      unknown_faults[d]++;
    end

    // Closed input
    if (closed_watch[d] && in_tready[d] !== 1'b0) begin
      if (closed_faults[d] == 0)
        fail($sformatf("%s input tready high while closed or off", direction_name(d)));
      closed_faults[d]++;
    end

    if (recording) begin
      offset = cycle - run_base;
      if (offset >= 0 && offset < MaxCycles) begin
        valid_log[d][offset] = valid;
        ready_log[d][offset] = ready;
      end
    end

    // Transfers
    if (valid && ready) begin
      if (sent[d] < MaxWords)
        taken_cycle[d][sent[d]] = cycle;
      sent[d]++;
    end
    if (out_tvalid[d] === 1'b1 && (d >= 2 || out_tready[d] === 1'b1)) begin
      if (received[d] < MaxWords) begin
        out_words[d][received[d]] = {out_tuser[d], out_tlast[d], out_tdata[d]};
        out_cycle[d][received[d]] = cycle;
      end
      received[d]++;
    end
    if (out_underrun[d] === 1'b1)
      underrun_seen[d]++;
  endtask

  always @(posedge clk) begin : monitor
    cycle++;
    rise_ns = $realtime;
    if (cycle == 1)
      first_rise_ns = rise_ns;
    else
      clock_ns = (rise_ns - first_rise_ns) / (cycle - 1);
    for (int d = 0; d < Directions; d++)
      watch_direction(d);
  end

  task automatic clear_run();
    for (int d = 0; d < Directions; d++) begin
      sent[d]          = 0;
      received[d]      = 0;
      underrun_seen[d] = 0;
      closed_faults[d] = 0;
      for (int c = 0; c < MaxCycles; c++) begin
        valid_log[d][c] = 1'b0;
        ready_log[d][c] = 1'b0;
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

  function automatic logic [127:0] control_image(input logic [3:0] enables);
    logic [127:0] image;
    image      = '0;
    image[3:0] = enables;
    image[9:4] = 6'(row_words);
    return image;
  endfunction

  // Status fields against the controls last sent, the state of the
  // directions of the case and the counts so far
  task automatic check_status(input logic [127:0] status, input int state);
    int expected_state;

    if (status[3:0] !== ring_enables || status[9:4] !== 6'(ring_row_words))
      fail($sformatf("ring controls read enables %b row_words %0d, expected %b %0d", status[3:0],
                     status[9:4], ring_enables, ring_row_words));
    if (status[24] !== 1'b1 || status[25] !== 1'b0)
      fail($sformatf("controls_current %b and core_reset %b, expected 1 and 0", status[24], status[25]));
    for (int d = 0; d < Directions; d++) begin
      expected_state = mask[d] ? state : StateOff;
      if (status[16 + 2 * d +: 2] !== 2'(expected_state))
        fail($sformatf("%s state reads %0d, expected %0d", direction_name(d), status[16 + 2 * d +: 2],
                       expected_state));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (status[32 + 48 * lane +: 16] !== '0 || status[48 + 48 * lane +: 16] !== 16'(format_total[lane]))
        fail($sformatf("lane %0d underrun and format error counters read %0d %0d, expected 0 %0d", lane,
                       status[32 + 48 * lane +: 16], status[48 + 48 * lane +: 16], format_total[lane]));
      if (status[64 + 48 * lane +: 16] !== 16'(framing_total[lane]))
        fail($sformatf("lane %0d framing error counter reads %0d, expected %0d", lane,
                       status[64 + 48 * lane +: 16], framing_total[lane]));
    end
  endtask

  // Capture, shift the image in while the status comes out, then update
  // if asked. A capture while update is pending would overwrite the image,
  // so the timed disable is an update on its own (issue_disable).
  task automatic ring_access(input logic [127:0] image, input bit update, input int state);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_bits = 0;
    for (int i = 127; i >= 0; i--)
      ring_step(image[i], 1'b1, 1'b0, 1'b0);
    repeat (3)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    if (ring_bits != 128)
      fail($sformatf("ring returned %0d bits for 128 shifts", ring_bits));
    check_status(ring_read, state);
    if (update) begin
      for (int d = 0; d < Directions; d++) begin
        if (image[d])
          closed_watch[d] = 1'b0;
      end
      ring_step(1'b0, 1'b0, 1'b0, 1'b1);
      ring_enables   = image[3:0];
      ring_row_words = image[9:4];
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  // Enable the directions of the case and wait until every input is open
  task automatic enable_directions();
    bit waiting;

    ring_access(control_image(mask), 1'b1, StateOff);
    waiting = 1'b1;
    for (int count = 0; count < 2000 && waiting; count++) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int d = 0; d < Directions; d++) begin
        if (mask[d] && in_tready[d] !== 1'b1)
          waiting = 1'b1;
      end
    end
    if (waiting)
      fail("inputs not open 2000 cycles after the enable");

    // The status snapshot is up to about 100 ns old, so the next capture
    // waits until it shows the start
    repeat (15)
      @(negedge ring_clk);
  endtask

  // Disable image in the segment, not yet updated
  task automatic arm_disable();
    ring_access(control_image(4'b0000), 1'b0, StateStarting);
  endtask

  // The update alone, ring_wait ring cycles after the reference edge
  task automatic issue_disable(output int issue);
    repeat (ring_wait - 1)
      @(negedge ring_clk);
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    issue        = cycle;
    ring_enables = 4'b0000;
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  // Encoder coding of the words taken, by the rules of the token format for
  // rows of one repeated value, where only shift 0 can match. Marks every
  // word after which no row is open (row end or dropped word).
  bit           coder_in_stripe;
  bit           coder_row_open;
  bit           coder_stripe_first;
  bit           coder_run_open;
  int           coder_column;
  int           coder_run_length;
  logic [127:0] coder_previous [32];
  logic [127:0] coder_current  [32];
  logic [127:0] dict_word      [256];
  bit           dict_valid     [256];

  task automatic coder_close_run();
    if (coder_run_open)
      put_copy(coder_run_length);
    coder_run_open = 1'b0;
  endtask

  task automatic coder_word(input int d, input logic [127:0] data);
    logic [7:0] index;

    coder_current[coder_column] = data;
    if (coder_run_open && coder_run_length < 32 && coder_previous[coder_column] == data) begin
      coder_run_length++;
      return;
    end
    coder_close_run();
    if (coder_previous[coder_column] == data) begin
      coder_run_open   = 1'b1;
      coder_run_length = 1;
      return;
    end
    index = word_hash(data);
    if (dict_valid[index] && dict_word[index] == data) begin
      put_dict(index);
      return;
    end
    put_literal(data);
    dict_valid[index] = 1'b1;
    dict_word[index]  = data;
    literals[d]++;
  endtask

  task automatic coder_end_row(input int d, input bit framing);
    int count;

    coder_close_run();
    count = link_count();
    for (int k = 0; k < count; k++) begin
      expected[d][expected_count[d]] = {coder_stripe_first && k == 0, !framing && k == count - 1, link_data(k)};
      expected_count[d]++;
    end
    if (framing) begin
      expected[d][expected_count[d]] = {2'b01, {31{4'hf}}, 4'he};
      expected_count[d]++;
      framing_run[d]++;
      coder_in_stripe = 1'b0;
    end else begin
      for (int k = 0; k < row_words; k++)
        coder_previous[k] = coder_current[k];
    end
    nibble_count       = 0;
    coder_row_open     = 1'b0;
    coder_stripe_first = 1'b0;
  endtask

  task automatic code_encoder(input int d);
    logic [129:0] word;

    expected_count[d]  = 0;
    literals[d]        = 0;
    framing_run[d]     = 0;
    nibble_count       = 0;
    coder_in_stripe    = 1'b0;
    coder_row_open     = 1'b0;
    coder_run_open     = 1'b0;
    coder_stripe_first = 1'b0;
    coder_column       = 0;
    for (int i = 0; i < sent[d] && i < stream_count[d]; i++) begin
      word          = stream[d][i];
      closing[d][i] = 1'b0;
      may_end[d][i] = 1'b0;

      // A stripe start ends an open row as a framing error
      if (word[129]) begin
        if (coder_row_open)
          coder_end_row(d, 1'b1);
        for (int j = 0; j < 256; j++)
          dict_valid[j] = 1'b0;
        for (int k = 0; k < row_words; k++)
          coder_previous[k] = '0;
        coder_in_stripe    = 1'b1;
        coder_stripe_first = 1'b1;
      end else if (!coder_in_stripe) begin
        closing[d][i] = 1'b1;
        continue;
      end

      if (coder_row_open) begin
        coder_column++;
      end else begin
        coder_row_open = 1'b1;
        coder_column   = 0;
      end
      coder_word(d, word[127:0]);

      // Row end by count or by tlast
      if (coder_column == row_words - 1) begin
        closing[d][i] = 1'b1;
        coder_end_row(d, !word[128]);
      end else if (word[128]) begin
        closing[d][i] = 1'b1;
        coder_end_row(d, 1'b1);
      end
    end
  endtask

  // Decoder: dropped words before the first tuser, rows ending at tlast.
  // A full word completes its row without tlast (row too long), so the row
  // is sent as decoded and words are dropped up to the next tuser.
  task automatic code_decoder(input int d);
    logic [129:0] word;
    bit           in_stripe;
    bit           dropping;
    int           lane;
    int           row;

    lane              = d - 2;
    in_stripe         = 1'b0;
    dropping          = 1'b0;
    expected_count[d] = 0;
    literals[d]       = 0;
    framing_run[d]    = 0;
    format_run[d]     = 0;
    for (int i = 0; i < sent[d] && i < stream_count[d]; i++) begin
      word          = stream[d][i];
      closing[d][i] = 1'b0;
      may_end[d][i] = 1'b0;
      if (word[129]) begin
        in_stripe = 1'b1;
        dropping  = 1'b0;
      end

      // The error is found some cycles after the full word, and until then
      // the input side may keep the row open up to tlast. Every word from
      // the full one on may therefore be the last, but only tlast is a
      // point with no row open.
      if (!in_stripe) begin
        closing[d][i] = 1'b1;
      end else if (dropping) begin
        closing[d][i] = word[128];
        may_end[d][i] = 1'b1;
      end else if (word[128] || stream_full[d][i]) begin
        closing[d][i] = word[128];
        row           = stream_row[d][i];
        for (int k = 0; k < row_words; k++) begin
          expected[d][expected_count[d]] = row_pixels[lane][row][k];
          expected_count[d]++;
        end
        if (!word[128]) begin
          may_end[d][i] = 1'b1;
          dropping      = 1'b1;
          format_run[d]++;
        end
      end
    end
  endtask

  task automatic check_outputs(input int d);
    string kind;

    kind = (d < 2) ? "link" : "pixel";
    for (int k = 0; k < received[d] && k < expected_count[d]; k++) begin
      if (out_words[d][k] !== expected[d][k]) begin
        fail($sformatf("%s %s word %0d is %b%b %h, expected %b%b %h", direction_name(d), kind, k,
                       out_words[d][k][129], out_words[d][k][128], out_words[d][k][127:0],
                       expected[d][k][129], expected[d][k][128], expected[d][k][127:0]));
        return;
      end
    end
    if (received[d] != expected_count[d])
      fail($sformatf("%s sent %0d %s words for the %0d input words taken, expected %0d", direction_name(d),
                     received[d], kind, sent[d], expected_count[d]));
    if (underrun_seen[d] != 0)
      fail($sformatf("%s underrun high in %0d cycles", direction_name(d), underrun_seen[d]));
  endtask

  // ==========================================================================
  // Stop analysis
  // ==========================================================================

  // The disable is pending from issue + latency[d]. From what the input
  // did, the pending cycle p must lie in [low, high]: after the first word
  // taken since the last point with no row open, and no later than the
  // last transfer plus the encoder's unused literal stalls. A decoder may
  // hold its input between rows until at most 6 pixel words of earlier rows
  // remain, which bounds p there. One cycle either side is allowed for the
  // phase of the ring clock.
  task automatic check_stop(input int d, input int issue, input int first_offer, input int window_end,
                            output string summary);
    int  last;
    int  low;
    int  high;
    int  pending;
    int  stalls;
    int  previous;
    int  release_cycle;
    int  closed_from;
    int  offset;
    int  index;
    bit  more;

    if (d < 2)
      code_encoder(d);
    else
      code_decoder(d);
    if (sent[d] > stream_count[d]) begin
      fail($sformatf("%s took %0d words of a stream of %0d", direction_name(d), sent[d], stream_count[d]));
      summary = "";
      return;
    end
    last    = sent[d] - 1;
    pending = issue + latency[d];
    more    = sent[d] < stream_count[d];

    // The last word taken leaves no row open
    if (last >= 0 && !closing[d][last] && !may_end[d][last])
      fail($sformatf("%s input closed after %s, inside a row", direction_name(d), position(d, last)));

    // Stalls of the encoder before its last transfer
    stalls = 0;
    if (last >= 0) begin
      for (int c = first_offer; c <= taken_cycle[d][last]; c++) begin
        offset = c - run_base;
        if (offset < MaxCycles && valid_log[d][offset] && !ready_log[d][offset])
          stalls++;
      end
    end
    if (d < 2 && framing_run[d] == 0 && stalls > literals[d])
      fail($sformatf("%s input held in %0d cycles before its last transfer, with %0d literals", direction_name(d),
                     stalls, literals[d]));
    if (d < 2 && framing_run[d] > 0 && stalls > literals[d] + framing_stalls[d])
      framing_stalls[d] = stalls - literals[d];

    // The same stream must be taken in the same cycles in every run up to
    // the last transfer, wherever the disable falls
    for (int i = 0; i < sent[d]; i++) begin
      if (known_offset[d][i] > -Unbounded && known_offset[d][i] != taken_cycle[d][i] - first_offer) begin
        fail($sformatf("%s took %s %0d cycles after the stream start, in an earlier run %0d", direction_name(d),
                       position(d, i), taken_cycle[d][i] - first_offer, known_offset[d][i]));
        break;
      end
    end

    // Closed after the last transfer
    closed_from = (last >= 0) ? taken_cycle[d][last] + 1 : first_offer;
    for (int c = closed_from; c <= window_end && closed_from >= 0; c++) begin
      offset = c - run_base;
      if (offset < MaxCycles && ready_log[d][offset]) begin
        fail($sformatf("%s input tready high at cycle %0d after its last transfer at %0d", direction_name(d), c,
                       (last >= 0) ? taken_cycle[d][last] : -1));
        break;
      end
    end

    // Window of the pending cycle
    if (last < 0) begin
      low  = -Unbounded;
      high = (first_offer >= 0 && d < 2) ? first_offer - 1 : Unbounded;
    end else begin
      previous = -1;
      for (int i = 0; i < last; i++) begin
        if (closing[d][i])
          previous = i;
      end
      low  = taken_cycle[d][previous + 1];
      high = Unbounded;
      if (more && d < 2)
        high = taken_cycle[d][last] + literals[d] - stalls;
      if (more && d >= 2) begin
        release_cycle = taken_cycle[d][last] + 1;
        if (expected_count[d] >= 7 && received[d] >= expected_count[d] - 6 &&
            out_cycle[d][expected_count[d] - 7] > release_cycle)
          release_cycle = out_cycle[d][expected_count[d] - 7];
        high = release_cycle + 2;
      end
    end
    if (pending < low - 1 || pending > high + 1)
      fail($sformatf("%s disable pending about cycle %0d, but the input stopped after %s at %0d (pending %0d to %0d)",
                     direction_name(d), pending, position(d, last), (last >= 0) ? taken_cycle[d][last] : -1,
                     low, high));

    // Position at the pending cycle
    index = 0;
    if (first_offer < 0 || pending < first_offer) begin
      index = -1;
    end else begin
      while (index < sent[d] && taken_cycle[d][index] < pending)
        index++;
    end
    if (index < stream_count[d])
      covered[d][index + 1] = 1'b1;
    for (int i = 0; i < sent[d]; i++)
      known_offset[d][i] = taken_cycle[d][i] - first_offer;

    check_outputs(d);
    if (d < 2)
      framing_total[d] += framing_run[d];
    else
      format_total[d - 2] += format_run[d];
    closed_watch[d] = 1'b1;
    summary = $sformatf(" %s at %s, last %s @%0d", direction_name(d), position(d, index),
                        position(d, (last >= 0) ? last : -2), (last >= 0) ? taken_cycle[d][last] : -1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // With the enabled inputs open and nothing offered, the disable closes
  // them at once. The first cycle with tready low, less one, less the issue
  // cycle, is the latency taken for the pending cycle in every later run.
  task automatic calibrate(input int furthest);
    int    reference;
    int    issue;
    int    low_from;
    int    offset;
    string text;

    ring_wait = int'($ceil((furthest + 40) * period_ns / RingPeriodNs)) + 2;
    clear_run();
    enable_directions();
    arm_disable();
    @(negedge ring_clk);
    reference = cycle;
    run_base  = cycle;
    recording = 1'b1;
    issue_disable(issue);
    wait_until(issue + 300);
    recording = 1'b0;
    text = "";
    for (int d = 0; d < direction_count; d++) begin
      if (!mask[d])
        continue;
      low_from = -1;
      for (int c = reference + 1; c <= issue + 300; c++) begin
        offset = c - run_base;
        if (ready_log[d][offset] && low_from >= 0)
          fail($sformatf("%s input tready high again at cycle %0d after the disable", direction_name(d), c));
        if (!ready_log[d][offset] && low_from < 0)
          low_from = c;
      end
      if (low_from <= issue) begin
        fail($sformatf("%s input tready low at cycle %0d before the disable at %0d", direction_name(d), low_from,
                       issue));
        low_from = issue + 1;
      end
      latency[d]      = low_from - 1 - issue;
      closed_watch[d] = 1'b1;
      text = {text, $sformatf(" %s %0d", direction_name(d), latency[d])};
    end
    $display("calibration: disable issued at cycle %0d, %0d cycles after the reference ring edge", issue,
             issue - reference);
    $display("calibration: cycles from the issue to the pending cycle (tready low one cycle later):%s", text);
    $display("each run: the issue cycle, the stream's first cycle, and for each direction the word offered");
    $display("when the disable became pending (issue plus the latency above), the last word taken and its");
    $display("cycle; tready is low from the next cycle on");
  endtask

  // One run: enable, then the stream and the disable so that the aimed
  // direction's pending cycle falls target cycles after the stream's first
  // offer. The stream is laid out in whole clk cycles against the ring
  // edge that issues the disable.
  task automatic stop_run(input int aimed, input int target);
    int    reference;
    int    issue;
    int    first_offer;
    int    predicted;
    int    window_end;
    int    furthest;
    int    offset;
    string summary;
    string text;

    clear_run();
    enable_directions();
    arm_disable();
    @(negedge ring_clk);
    reference = cycle;
    run_base  = cycle;
    recording = 1'b1;

    // The issue cycle follows from the time of the issuing ring edge, since
    // the phase of the two clocks drifts when their periods have no common
    // multiple in the run
    predicted = cycle + int'($floor(($realtime + ring_wait * RingPeriodNs - rise_ns) / clock_ns));
    start_at  = predicted + latency[aimed] - target - 1;
    if (start_at <= cycle)
      fail($sformatf("target %0d lies beyond the ring wait of %0d cycles", target, predicted - cycle));
    offer_on = 1'b1;
    issue_disable(issue);
    if (issue != predicted)
      $display("note: disable issued at cycle %0d, predicted %0d", issue, predicted);

    // Every direction has closed well before the window ends, so that the
    // next status read sees it off
    furthest = 0;
    for (int d = 0; d < Directions; d++) begin
      if (mask[d] && latency[d] > furthest)
        furthest = latency[d];
    end
    window_end = issue + furthest + 4 * row_words + 400;
    wait_until(window_end);
    recording = 1'b0;
    offer_on  = 1'b0;

    first_offer = -1;
    for (int c = reference + 1; c <= window_end && first_offer < 0; c++) begin
      offset = c - run_base;
      if (valid_log[0][offset] || valid_log[1][offset] || valid_log[2][offset] || valid_log[3][offset])
        first_offer = c;
    end

    text = "";
    for (int d = 0; d < direction_count; d++) begin
      if (mask[d]) begin
        check_stop(d, issue, first_offer, window_end, summary);
        text = {text, summary};
      end
    end
    run_count++;
    $display("run %0d: issue %0d, stream from %0d,%s", run_count, issue, first_offer, text);
  endtask

  // Runs for every target, then runs aimed at each required position still
  // missing, from the offsets seen so far, two at most for each position
  bit           fill_done [Directions][MaxWords + 1];
  int           fill_tries[Directions][MaxWords + 1];

  task automatic next_missing(output int aimed, output int target, output bit found);
    found = 1'b0;
    for (int d = 0; d < Directions && !found; d++) begin
      for (int i = 0; i <= MaxWords && !found; i++) begin
        if (!mask[d] || !required[d][i] || covered[d][i] || fill_tries[d][i] >= 2)
          continue;
        if (i > 0 && known_offset[d][i - 1] == -Unbounded)
          continue;
        fill_tries[d][i]++;
        aimed  = d;
        target = (i == 0) ? -3 : known_offset[d][i - 1];
        found  = 1'b1;
      end
    end
  endtask

  task automatic sweep(input int first, input int last);
    int aimed;
    int target;
    bit found;
    int missing;
    int swept;

    // The sweep is timed by the first enabled direction
    swept = 0;
    while (swept < direction_count - 1 && !mask[swept])
      swept++;

    for (int d = 0; d < Directions; d++) begin
      for (int i = 0; i <= MaxWords; i++) begin
        covered[d][i]    = 1'b0;
        fill_tries[d][i] = 0;
      end
      for (int i = 0; i < MaxWords; i++)
        known_offset[d][i] = -Unbounded;
    end
    for (int step = 0; !finished; step++) begin
      if (first + step <= last) begin
        aimed  = swept;
        target = first + step;
      end else begin
        next_missing(aimed, target, found);
        if (!found)
          break;
      end
      stop_run(aimed, target);
    end
    for (int d = 0; d < Directions; d++) begin
      if (!mask[d])
        continue;
      missing = 0;
      for (int i = 0; i <= MaxWords; i++) begin
        if (required[d][i] && !covered[d][i]) begin
          if (missing < 4)
            fail($sformatf("%s: no run had the disable pending at %s", direction_name(d), position(d, i - 1)));
          missing++;
        end
      end
    end
  endtask

  function automatic string coverage_text();
    string text;
    int    count;
    int    needed;

    text = "";
    for (int d = 0; d < Directions; d++) begin
      if (!mask[d])
        continue;
      count  = 0;
      needed = 0;
      for (int i = 0; i <= MaxWords; i++) begin
        count  += covered[d][i];
        needed += required[d][i];
      end
      text = {text, $sformatf(" %s %0d (%0d required)", direction_name(d), count, needed)};
    end
    return text;
  endfunction

  task automatic report_case(input string detail);
    if (errors == 0)
      $display("PASS %s: %s", case_name, detail);
    else
      $display("FAIL %s: %s", case_name, detail);
  endtask

  // ==========================================================================
  // Stop cases
  // ==========================================================================

  // Every variant lays out the streams of the enabled directions, the
  // positions at which the disable must have been pending in some run, and
  // the targets of the sweep.

  // Rows of 32 or 16 words in two stripes of 2 and 4 rows, with the
  // disable pending from before the stream to the third row: across a
  // stripe's first row, a row that starts without tuser and the next
  // stripe's start. Lane 0 codes its first stripe as a literal and dict
  // tokens, lane 1 as copies of zero rows. The decoders get rows of
  // literals, then rows with copies.
  task automatic layout_rows(output int first, output int last);
    int row;

    mask = 4'b1111;
    clear_streams();
    for (int d = 0; d < direction_count; d++) begin
      row = 0;
      if (d < 2) begin
        add_pixel_rows(d, (d == 0) ? random_word() : '0, 2, 1'b1, row);
        add_pixel_rows(d, random_word(), 4, 1'b1, row);
      end else begin
        add_link_rows(d, 2, 1'b0, row);
        add_link_rows(d, 4, 1'b1, row);
      end
      require(d, -1, -1, -1);
      require(d, 0, 0, 0);
      require(d, 1, 0, 63);
      require(d, 2, 0, 0);
    end
    first = -3;
    last  = 2 * row_words + 12;
  endtask

  // Irregular framing in the encoders, with the disable pending around the
  // irregular word: tlast early (lane 0 on word 9 of row 1, lane 1 on its
  // word 0), after which words are dropped up to the next stripe
  task automatic layout_tlast_early(output int first, output int last);
    logic [127:0] value [2];
    int           row;

    mask = 4'b0011;
    clear_streams();
    for (int lane = 0; lane < lane_count; lane++) begin
      value[0] = random_word();
      value[1] = random_word();
      row      = 0;
      add_pixel_rows(lane, value[0], 1, 1'b1, row);
      for (int k = 0; k < row_words; k++)
        add_word(lane, {1'b0, k == ((lane == 0) ? 9 : 0), value[0]}, row, k);
      row++;
      add_pixel_rows(lane, value[0], 1, 1'b0, row);
      add_pixel_rows(lane, value[1], 2, 1'b1, row);
    end
    require(0, 1, 7, 13);
    require(1, 0, 14, 15);
    require(1, 1, 0, 4);
    first = 10;
    last  = 32;
  endtask

  // tlast missing on the last word of row 1 (lane 0) or row 0 (lane 1)
  task automatic layout_tlast_missing(output int first, output int last);
    logic [127:0] value [2];
    int           row;

    mask = 4'b0011;
    clear_streams();
    for (int lane = 0; lane < lane_count; lane++) begin
      value[0] = random_word();
      value[1] = random_word();
      row      = 0;
      if (lane == 0)
        add_pixel_rows(lane, value[0], 1, 1'b1, row);
      for (int k = 0; k < row_words; k++)
        add_word(lane, {lane == 1 && k == 0, 1'b0, value[0]}, row, k);
      row++;
      add_pixel_rows(lane, value[0], 1, 1'b0, row);
      add_pixel_rows(lane, value[1], 2, 1'b1, row);
    end
    require(0, 1, 13, 15);
    require(0, 2, 0, 2);
    require(1, 0, 13, 15);
    require(1, 1, 0, 2);
    first = 8;
    last  = 36;
  endtask

  // tuser inside a row: lane 0 at word 6 of row 1, lane 1 at its word 1.
  // The word starts a new stripe and its row must be taken whole. With
  // user_last the word also has tlast, a stripe of one word and so two
  // framing errors, and words are dropped up to the next stripe.
  task automatic layout_tuser_in_row(input bit user_last, output int first, output int last);
    logic [127:0] value [2];
    int           row;

    mask = 4'b0011;
    clear_streams();
    for (int lane = 0; lane < lane_count; lane++) begin
      value[0] = random_word();
      value[1] = random_word();
      row      = 0;
      add_pixel_rows(lane, value[0], 1, 1'b1, row);
      for (int k = 0; k < ((lane == 0) ? 6 : 1); k++)
        add_word(lane, {2'b00, value[0]}, row, k);
      row++;
      if (user_last) begin
        add_word(lane, {2'b11, value[1]}, row, 0);
        row++;
        add_pixel_rows(lane, value[1], 1, 1'b0, row);
        add_pixel_rows(lane, random_word(), 2, 1'b1, row);
      end else begin
        add_pixel_rows(lane, value[1], 3, 1'b1, row);
      end
    end
    require(0, 1, 3, 5);
    require(1, 0, 14, 15);
    require(1, 1, 0, 0);
    if (user_last) begin
      require(0, 2, 0, 0);
      require(0, 3, 0, 3);
      require(1, 2, 0, 0);
      require(1, 3, 0, 3);
    end else begin
      require(0, 2, 0, 2);
      require(1, 2, 0, 2);
    end
    first = 10;
    last  = 28;
  endtask

  // Words dropped while a direction waits for a stripe start: no row is
  // open, so the input closes at once
  task automatic layout_filler(output int first, output int last);
    mask = 4'b1111;
    clear_streams();
    for (int d = 0; d < direction_count; d++) begin
      add_filler(d, 80);
      require_index(d, 4, 9);
    end
    first = 2;
    last  = 12;
  endtask

  // A stripe start after eight dropped words, with the disable pending
  // around it
  task automatic layout_stripe_start(output int first, output int last);
    int row;

    mask = 4'b1111;
    clear_streams();
    for (int d = 0; d < direction_count; d++) begin
      row = 0;
      add_filler(d, 8);
      if (d < 2)
        add_pixel_rows(d, random_word(), 3, 1'b1, row);
      else
        add_link_rows(d, 3, 1'b1, row);
      require_index(d, 6, 10);
    end
    first = 4;
    last  = 14;
  endtask

  // Row too long in the decoders after lead one-word rows, which place the
  // later words in other slots of the four-word link store. Stripe X has a
  // full link word of eight one-word copies without tlast and two more
  // words, the second with tlast, which are dropped. Stripe Y is one row of
  // eight literals in nine link words, and five more such rows. The
  // disable is pending from before X to past Y's first row.
  task automatic layout_too_long(input int lead, output int first, output int last);
    int lane;
    int row;

    mask = 4'b1100;
    clear_streams();
    for (int d = 2; d < direction_count; d++) begin
      lane = d - 2;
      row  = 0;

      // Lead rows, a copy of the whole row each
      for (int r = 0; r < lead; r++) begin
        nibble_count = 0;
        put_copy(row_words);
        for (int k = 0; k < row_words; k++)
          row_pixels[lane][row][k] = {r == 0 && k == 0, k == row_words - 1, 128'h0};
        add_word(d, {r == 0, 1'b1, link_data(0)}, row, 0);
        row++;
      end

      // Stripe X
      nibble_count = 0;
      for (int k = 0; k < row_words; k++) begin
        put_copy(1);
        row_pixels[lane][row][k] = {k == 0, k == row_words - 1, 128'h0};
      end
      add_word(d, {2'b10, link_data(0)}, row, 0);
      stream_full[d][stream_count[d] - 1] = 1'b1;
      add_word(d, {2'b00, random_word()}, row, 1);
      add_word(d, {2'b01, random_word()}, row, 2);
      row++;

      // Stripe Y, whose later rows keep the input busy to the end of the
      // sweep
      add_link_rows(d, 6, 1'b0, row);

      if (lead > 0)
        require_index(d, lead - 1, lead - 1);
      else
        require(d, -1, -1, -1);
      require_index(d, lead, lead + 11);
    end
    first = 8 * lead - 4;
    last  = first + 47;
  endtask

  // Variant number variant of the case, or found 0 past the last
  task automatic layout_variant(input int variant, output bit found, output string name, output int first,
                                output int last);
    found = 1'b1;
    name  = "";
    if (case_name == "rows_32" || case_name == "rows_16") begin
      row_words = (case_name == "rows_32") ? 32 : 16;
      name      = "rows";
      found     = (variant == 0);
      if (found)
        layout_rows(first, last);
    end else if (case_name == "framing") begin
      row_words = 16;
      case (variant)
        0:       name = "tlast_early";
        1:       name = "tlast_missing";
        2:       name = "tuser_in_row";
        3:       name = "tuser_tlast_in_row";
        default: found = 1'b0;
      endcase
      if (variant == 0)
        layout_tlast_early(first, last);
      else if (variant == 1)
        layout_tlast_missing(first, last);
      else if (variant == 2 || variant == 3)
        layout_tuser_in_row(variant == 3, first, last);
    end else if (case_name == "too_long") begin
      row_words = 8;
      name      = $sformatf("lead_%0d", variant);
      found     = (variant < 4);
      if (found)
        layout_too_long(variant, first, last);
    end else if (case_name == "drop") begin
      row_words = 16;
      case (variant)
        0:       name = "filler";
        1:       name = "stripe_start";
        default: found = 1'b0;
      endcase
      if (variant == 0)
        layout_filler(first, last);
      else if (variant == 1)
        layout_stripe_start(first, last);
    end else begin
      found = 1'b0;
    end
  endtask

  // Calibration and sweep of every variant, then the status once all are
  // off
  task automatic run_stop_case();
    string name;
    bit    found;
    int    first;
    int    last;
    int    variant;
    int    earlier_runs;

    variant = 0;
    layout_variant(variant, found, name, first, last);
    if (!found)
      fail($sformatf("no case named %s", case_name));
    while (found && !finished) begin
      earlier_runs      = run_count;
      framing_stalls[0] = 0;
      framing_stalls[1] = 0;
      calibrate(last + 2 * row_words + 24);
      sweep(first, last);
      $display("variant %s: %0d runs, pending positions%s, most cycles held beyond the literals %0d %0d", name,
               run_count - earlier_runs, coverage_text(), framing_stalls[0], framing_stalls[1]);
      variant++;
      layout_variant(variant, found, name, first, last);
    end
    wait_until(cycle + 200);
    ring_access(control_image(4'b0000), 1'b0, StateOff);
    report_case($sformatf("row_words %0d, %0d runs, layouts %0d, framing errors %0d %0d, format errors %0d %0d",
                          row_words, run_count, variant, framing_total[0], framing_total[1], format_total[0],
                          format_total[1]));
  endtask

  // ==========================================================================
  // Throughput case
  // ==========================================================================

  // Continuous input and a link that is always ready: every input cycle of
  // a running row takes a word, except one stall at most for each literal
  task automatic case_no_bubble();
    int          sizes [3];
    int          row;
    int          first_offer;
    int          last_cycle;
    int          stalls;
    int          total_words;
    int          total_stalls;
    int          total_literals;
    logic [127:0] values [6];

    sizes          = '{32, 16, 8};
    mask           = 4'b0011;
    total_words    = 0;
    total_stalls   = 0;
    total_literals = 0;
    for (int size = 0; size < 3; size++) begin
      row_words = sizes[size];
      clear_streams();
      for (int i = 0; i < 6; i++)
        values[i] = random_word();
      values[0] = '0;
      values[4] = '0;
      for (int lane = 0; lane < lane_count; lane++) begin
        row = 0;
        for (int stripe = 0; stripe < 3; stripe++)
          add_pixel_rows(lane, values[3 * lane + stripe], 4, 1'b1, row);
      end

      clear_run();
      enable_directions();
      run_base  = cycle;
      recording = 1'b1;
      start_at  = cycle + 2;
      offer_on  = 1'b1;
      for (int count = 0; count < 4 * stream_count[0] + 400; count++) begin
        @(posedge clk);
        if (sent[0] >= stream_count[0] && sent[1] >= stream_count[1])
          break;
      end
      wait_until(cycle + 200);
      recording = 1'b0;
      offer_on  = 1'b0;
      ring_access(control_image(4'b0000), 1'b1, StateRunning);
      wait_until(cycle + 300);

      for (int lane = 0; lane < lane_count; lane++) begin
        code_encoder(lane);
        if (sent[lane] != stream_count[lane]) begin
          fail($sformatf("%s took %0d of %0d words", direction_name(lane), sent[lane], stream_count[lane]));
          continue;
        end
        first_offer = start_at + 1;
        last_cycle  = taken_cycle[lane][sent[lane] - 1];
        stalls      = 0;
        for (int c = first_offer; c <= last_cycle; c++) begin
          if (c - run_base < MaxCycles && !ready_log[lane][c - run_base])
            stalls++;
        end
        if (stalls > literals[lane])
          fail($sformatf("%s row_words %0d: input held in %0d cycles of running rows, with %0d literals",
                         direction_name(lane), row_words, stalls, literals[lane]));
        check_outputs(lane);
        closed_watch[lane] = 1'b1;
        $display("row_words %0d, %s: %0d words in %0d cycles, %0d held, %0d literals, %0d link words", row_words,
                 direction_name(lane), sent[lane], last_cycle - first_offer + 1, stalls, literals[lane],
                 received[lane]);
        total_words    += sent[lane];
        total_stalls   += stalls;
        total_literals += literals[lane];
      end
    end
    wait_until(cycle + 200);
    ring_access(control_image(4'b0000), 1'b0, StateOff);
    report_case($sformatf("row_words 32 16 8, %0d words, %0d cycles held against %0d literals", total_words,
                          total_stalls, total_literals));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic initialize();
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    ring_in_sdata   = 1'b0;
    ring_in_shift   = 1'b0;
    ring_in_capture = 1'b0;
    ring_in_update  = 1'b0;
    ring_read       = '0;
    ring_bits       = 0;
    direction_count = Directions;
    lane_count      = 2;
    ring_enables    = '0;
    ring_row_words  = 32;
    cycle           = 0;
    offer_on        = 1'b0;
    start_at        = 0;
    recording       = 1'b0;
    run_base        = 0;
    run_count       = 0;
    ring_wait       = 2;
    rise_ns         = 0.0;
    first_rise_ns   = 0.0;
    clock_ns        = 1.0;
    errors          = 0;
    error_reports   = 0;
    finished        = 1'b0;
    reset_done      = 1'b0;
    mask            = '0;
    row_words       = 32;
    nibble_count    = 0;
    for (int d = 0; d < Directions; d++) begin
      in_tdata[d]       = '0;
      in_tvalid[d]      = 1'b0;
      in_tlast[d]       = 1'b0;
      in_tuser[d]       = 1'b0;
      out_tready[d]     = 1'b1;
      stream_count[d]   = 0;
      latency[d]        = 0;
      closed_watch[d]   = 1'b1;
      unknown_faults[d] = 0;
      framing_stalls[d] = 0;
      expected_count[d] = 0;
      format_run[d]     = 0;
    end
    framing_total[0] = 0;
    framing_total[1] = 0;
    format_total[0]  = 0;
    format_total[1]  = 0;
    clear_run();
  endtask

  initial begin : main
    initialize();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "rows_32";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    random_state = 32'h6d2b79f5;
    $display("case %s, clk period %0.4f ns", case_name, period_ns);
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

    if (case_name == "no_bubble")
      case_no_bubble();
    else
      run_stop_case();
    finish_run();
  end

  // Watchdog
  initial begin
    #3_000_000.0;
    fail("watchdog: the case did not end within 3 ms");
    report_case("watchdog");
    finish_run();
  end

endmodule
