// ============================================================================
// rlc_enc_store_tb.sv            unit testbench of the encoder word store
// ============================================================================

module rlc_enc_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and times
  // ==========================================================================

  localparam int              Slots        = 6;
  localparam int              QueueDepth   = 2;
  localparam int              InFlight     = 5;
  localparam real             ClkPeriodNs  = 1.0;
  localparam real             DriveSkewNs  = 0.1;
  localparam int              ReportLimit  = 12;
  localparam int              DrainLimit   = 40;
  localparam int              RandomCycles = 4000;
  localparam real             WatchdogNs   = 20000.0;
  localparam longint unsigned Seed         = 64'h5A17_3C0F_9E37_79B9;

  // ==========================================================================
  // Pipeline model
  // ==========================================================================

  typedef struct {
    bit           valid;
    int           slot;
    logic [127:0] word;
    bit           literal;
    bit           inserted;
    int           serial;
  } entry_t;

  // Tracks which slot each stage owns and the word that was written there.
  // A literal spends two cycles in E3 (the insert, then the token), and E1
  // and E2 stay in place during the insert. While the link holds E3, the
  // word of E2 moves to the parking register, and E1 waits until E3 is free
  // and the parking register is empty. Words move in order, so the live
  // slots are always the ones kept last.
  class PipelineModel;

    int     fill;
    bit     known;
    entry_t port;
    entry_t queue [$];
    entry_t e1;
    entry_t e2;
    entry_t park;
    entry_t e3;
    int     next_serial;
    int     fired_serial;
    string  fault;

    function PipelineModel copy();
      PipelineModel twin = new();
      twin.fill         = fill;
      twin.known        = known;
      twin.port         = port;
      twin.queue        = queue;
      twin.e1           = e1;
      twin.e2           = e2;
      twin.park         = park;
      twin.e3           = e3;
      twin.next_serial  = next_serial;
      twin.fired_serial = fired_serial;
      return twin;
    endfunction

    function int in_flight();
      return queue.size() + int'(e1.valid) + int'(e2.valid) + int'(park.valid) + int'(e3.valid);
    endfunction

    function bit holds_slot(int slot);
      foreach (queue[index])
        if (queue[index].slot == slot)
          return 1'b1;
      return (e1.valid && e1.slot == slot) || (e2.valid && e2.slot == slot)
          || (park.valid && park.slot == slot) || (e3.valid && e3.slot == slot);
    endfunction

    function bit e3_inserts();
      return e3.valid && e3.literal && !e3.inserted;
    endfunction

    function bit e3_fires(bit hold);
      return e3.valid && !e3_inserts() && !hold;
    endfunction

    function int fill_next(bit keep);
      return keep ? (fill + 1) % Slots : fill;
    endfunction

    function void drop_all();
      port.valid = 1'b0;
      queue.delete();
      e1.valid     = 1'b0;
      e2.valid     = 1'b0;
      park.valid   = 1'b0;
      e3.valid     = 1'b0;
      fired_serial = next_serial;
    endfunction

    // One clock edge with the inputs of the cycle before it
    function void clock_edge(bit clear, bit write, bit keep, bit hold, bit literal, logic [127:0] data);
      entry_t kept;
      bit     inserts;
      bit     fires;
      bit     e1_advances;
      int     written_slot;

      fault        = "";
      written_slot = fill_next(keep);

      // Port word
      if (keep) begin
        if (!port.valid)
          fault = {fault, " keep without a port word;"};
        if (port.slot != fill)
          fault = $sformatf("%s port word in slot %0d, pointer at %0d;", fault, port.slot, fill);
        kept          = port;
        kept.valid    = 1'b1;
        kept.literal  = literal;
        kept.inserted = 1'b0;
        kept.serial   = next_serial;
        next_serial++;
      end

      // E3, E2 and parking register
      inserts = e3_inserts();
      fires   = e3_fires(hold);
      if (fires) begin
        if (e3.serial != fired_serial)
          fault = $sformatf("%s word %0d left E3 before word %0d;", fault, e3.serial, fired_serial);
        fired_serial = e3.serial + 1;
      end
      if (e2.valid && park.valid)
        fault = {fault, " E2 and parking register both valid;"};

      if (inserts) begin
        e3.inserted = 1'b1;
      end else if (e3.valid && !fires) begin
        if (e2.valid) begin
          park     = e2;
          e2.valid = 1'b0;
        end
      end else begin
        e1_advances = !park.valid;
        if (park.valid) begin
          e3         = park;
          park.valid = 1'b0;
        end else if (e2.valid) begin
          e3       = e2;
          e2.valid = 1'b0;
        end else begin
          e3.valid = 1'b0;
        end
        if (e1_advances && e1.valid) begin
          e2       = e1;
          e1.valid = 1'b0;
        end
      end

      // E1 and queue
      if (!e1.valid && queue.size() > 0)
        e1 = queue.pop_front();
      if (keep) begin
        if (!e1.valid)
          e1 = kept;
        else
          queue.push_back(kept);
      end
      if (!clear && queue.size() > QueueDepth)
        fault = $sformatf("%s queue holds %0d words;", fault, queue.size());
      if (!clear && in_flight() > InFlight)
        fault = $sformatf("%s %0d words in flight;", fault, in_flight());

      // Write of the next port word
      if (write && !clear) begin
        if (holds_slot(written_slot))
          fault = $sformatf("%s write into live slot %0d;", fault, written_slot);
        port.valid = 1'b1;
        port.slot  = written_slot;
        port.word  = data;
      end else if (keep) begin
        port.valid = 1'b0;
      end
      fill = written_slot;

      if (clear) begin
        fill  = 0;
        known = 1'b1;
        drop_all();
      end
    endfunction

    // A kept word must find room in E1 or the queue at the edge.
    function bit keep_fits(bit hold);
      PipelineModel trial;
      if (!port.valid)
        return 1'b0;
      trial = copy();
      trial.clock_edge(1'b0, 1'b0, 1'b1, hold, 1'b0, '0);
      return trial.fault == "";
    endfunction

  endclass

  // ==========================================================================
  // Store
  // ==========================================================================

  logic             clk = 1'b0;
  logic             clear = 1'b1;
  logic             write = 1'b0;
  logic             keep = 1'b0;
  logic [127:0]     write_data = '0;
  wire  [Slots-1:0] port_slot;
  logic [Slots-1:0] e1_slot = '0;
  logic [Slots-1:0] e2_slot = '0;
  logic [Slots-1:0] e3_slot = '0;
  wire  [127:0]     e1_word;
  wire  [127:0]     e2_word;
  wire  [127:0]     e3_word;

  rlc_enc_store #(
    .SLOTS (Slots)
  ) dut (
    .clk        (clk),
    .clear      (clear),
    .write      (write),
    .keep       (keep),
    .write_data (write_data),
    .port_slot  (port_slot),
    .e1_slot    (e1_slot),
    .e2_slot    (e2_slot),
    .e3_slot    (e3_slot),
    .e1_word    (e1_word),
    .e2_word    (e2_word),
    .e3_word    (e3_word)
  );

  initial begin
    forever begin
      #(ClkPeriodNs / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(WatchdogNs);
    $error("watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that the sequence is the same in every simulator
  longint unsigned random_state = Seed;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    word[127:64] = next_random();
    word[63:0]   = next_random();
    return word;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  PipelineModel model = new();

  string case_name;
  int    case_errors;
  int    case_reports;
  int    failed_cases;
  int    cycle;

  // Per-case counts
  int kept_count;
  int wrap_count;
  int full_writes;
  int leaving_writes;
  int late_keeps;
  int held_pointer;
  int longest_held_pointer;
  int bypass_equal;
  int bypass_differ;
  int clear_count;

  logic [127:0] kept_words  [$];
  logic [127:0] fired_words [$];

  task automatic fail(input string message);
    case_errors++;
    if (case_reports < ReportLimit) begin
      case_reports++;
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
    end
  endtask

  task automatic begin_case(input string name);
    case_name            = name;
    case_errors          = 0;
    case_reports         = 0;
    kept_count           = 0;
    wrap_count           = 0;
    full_writes          = 0;
    leaving_writes       = 0;
    late_keeps           = 0;
    held_pointer         = 0;
    longest_held_pointer = 0;
    bypass_equal         = 0;
    bypass_differ        = 0;
    clear_count          = 0;
    $display("CASE %s", name);
  endtask

  task automatic end_case(input string figures);
    if (case_errors == 0) begin
      $display("PASS %s: %s", case_name, figures);
    end else begin
      $display("FAIL %s: %0d errors; %s", case_name, case_errors, figures);
      failed_cases++;
    end
  endtask

  // A case that did not reach its situation proves nothing.
  task automatic require(input bit reached, input string situation);
    if (!reached)
      fail({"not reached: ", situation});
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic logic [Slots-1:0] one_hot(input entry_t entry);
    return entry.valid ? Slots'(1) << entry.slot : '0;
  endfunction

  function automatic logic [127:0] expected_word(input entry_t entry);
    return entry.valid ? entry.word : '0;
  endfunction

  task automatic check_port(input string port_name, input entry_t entry, input logic [127:0] word);
    if (word !== expected_word(entry)) begin
      if (entry.valid)
        fail($sformatf("%s reads %h from slot %0d, expected %h (word %0d)",
                       port_name, word, entry.slot, entry.word, entry.serial));
      else
        fail($sformatf("%s reads %h with no slot selected", port_name, word));
    end
  endtask

  task automatic check_outputs();
    if (model.known) begin
      if (!$onehot(port_slot))
        fail($sformatf("port_slot %b is not one-hot", port_slot));
      else if (port_slot !== Slots'(1) << model.fill)
        fail($sformatf("port_slot %b, expected slot %0d", port_slot, model.fill));
    end
    check_port("e1_word", model.e1, e1_word);
    check_port("e2_word", model.e2, e2_word);
    check_port("e3_word", model.e3, e3_word);
  endtask

  // Words leave E3 in the order in which they were kept. After a clear only
  // the words that left before it are compared.
  task automatic check_order(input bit drained);
    int count;
    count = fired_words.size() < kept_words.size() ? fired_words.size() : kept_words.size();
    for (int index = 0; index < count; index++)
      if (fired_words[index] !== kept_words[index])
        fail($sformatf("word %0d left E3 as %h, kept as %h", index, fired_words[index], kept_words[index]));
    if (fired_words.size() > kept_words.size() || (drained && fired_words.size() != kept_words.size()))
      fail($sformatf("%0d words kept, %0d left E3", kept_words.size(), fired_words.size()));
    kept_words.delete();
    fired_words.delete();
  endtask

  // ==========================================================================
  // One cycle
  // ==========================================================================

  logic [127:0] insert_e2_word;
  logic [127:0] insert_e3_word;
  bit           insert_seen;

  // Drives the inputs of a cycle, checks the outputs before the edge and
  // then moves the model across the edge. A keep is applied only when the
  // port holds a word and the pipeline has room for it, and kept tells
  // whether it was.
  task automatic step_data(input bit write_in, input bit keep_in, input bit hold_in, input bit literal_in,
                           input bit clear_in, input logic [127:0] data, output bit kept);
    bit fires;
    int written_slot;

    kept = keep_in && (clear_in ? model.port.valid : model.keep_fits(hold_in));

    // Inputs
    clear      = clear_in;
    write      = write_in;
    keep       = kept;
    write_data = data;
    e1_slot    = one_hot(model.e1);
    e2_slot    = one_hot(model.e2);
    e3_slot    = one_hot(model.e3);

    // Outputs before the edge
    @(negedge clk);
    check_outputs();

    // Both insert cycles see the same pair of words.
    if (insert_seen) begin
      if (e2_word !== insert_e2_word || e3_word !== insert_e3_word)
        fail("E2 or E3 word changed between the two insert cycles");
      if (model.e2.valid) begin
        if ((e2_word === e3_word) !== (model.e2.word === model.e3.word))
          fail("bypass compare of E2 against E3 disagrees with the model");
        else if (model.e2.word === model.e3.word)
          bypass_equal++;
        else
          bypass_differ++;
      end
    end
    insert_seen    = model.e3_inserts() && model.e2.valid && !clear_in;
    insert_e2_word = e2_word;
    insert_e3_word = e3_word;

    // Situations of this edge
    fires        = model.e3_fires(hold_in);
    written_slot = model.fill_next(kept);
    if (fires)
      fired_words.push_back(e3_word);
    if (kept) begin
      kept_words.push_back(model.port.word);
      kept_count++;
      if (model.fill == Slots - 1)
        wrap_count++;
    end
    if (write_in && !clear_in && fires && written_slot == model.e3.slot)
      leaving_writes++;
    if (clear_in)
      clear_count++;

    // Edge
    @(posedge clk);
    model.clock_edge(clear_in, write_in, kept, hold_in, literal_in, data);
    if (model.fault != "")
      fail({"model:", model.fault});
    if (write_in && !clear_in && model.in_flight() == InFlight)
      full_writes++;
    if (model.known && !kept && !clear_in) begin
      held_pointer++;
      if (held_pointer > longest_held_pointer)
        longest_held_pointer = held_pointer;
    end else begin
      held_pointer = 0;
    end
    if (clear_in)
      check_order(1'b0);
    cycle++;
    #(DriveSkewNs);
  endtask

  task automatic step(input bit write_in, input bit keep_in, input bit hold_in, input bit literal_in = 1'b0);
    bit kept;
    step_data(write_in, keep_in, hold_in, literal_in, 1'b0, random_word(), kept);
  endtask

  // A keep that the case relies on must happen.
  task automatic step_keep(input bit write_in, input bit hold_in, input bit literal_in = 1'b0);
    bit kept;
    step_data(write_in, 1'b1, hold_in, literal_in, 1'b0, random_word(), kept);
    if (!kept)
      fail("bench could not keep the port word");
  endtask

  task automatic step_clear(input bit write_in, input bit keep_in = 1'b0);
    bit kept;
    step_data(write_in, keep_in, 1'b0, 1'b0, 1'b1, random_word(), kept);
  endtask

  // The pointer before the clear belongs to the previous case, which has
  // checked it already.
  task automatic restart();
    model.known = 1'b0;
    step_clear(1'b0);
    kept_words.delete();
    fired_words.delete();
  endtask

  task automatic drain();
    for (int count = 0; count < DrainLimit && model.in_flight() > 0; count++)
      step(1'b0, 1'b0, 1'b0);
    if (model.in_flight() > 0)
      fail($sformatf("%0d words still in flight after %0d cycles", model.in_flight(), DrainLimit));
    step(1'b0, 1'b0, 1'b0);
    check_order(1'b1);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // More than two rounds of kept words at one a cycle
  task automatic pointer_wrap();
    begin_case("pointer_wrap");
    restart();
    step(1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 3 * Slots + 2; index++)
      step_keep(1'b1, 1'b0);
    drain();
    require(wrap_count >= 3, "three wraps of the pointer");
    end_case($sformatf("%0d words kept, %0d wraps from slot %0d to slot 0", kept_count, wrap_count, Slots - 1));
  endtask

  // E3 is held until five words are in flight and the sixth is written.
  task automatic full_backpressure();
    int  limit;
    bit  kept;
    begin_case("full_backpressure");
    restart();

    // Fill
    limit = 0;
    while (!(model.in_flight() == InFlight && model.port.valid) && limit < 20) begin
      step(1'b1, 1'b1, model.e3.valid);
      limit++;
    end
    require(full_writes > 0, "five words in flight with the sixth written");

    // Hold with the input stopped, then sampled but not kept
    repeat (6)
      step(1'b0, 1'b0, 1'b1);
    repeat (6)
      step(1'b1, 1'b0, 1'b1);

    // Release, and keep the last sample as soon as there is room
    limit = 0;
    kept  = 1'b0;
    while (!kept && limit < 10) begin
      step_data(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, random_word(), kept);
      limit++;
    end
    require(kept && limit > 1, "a keep delayed by a full queue");
    if (kept)
      late_keeps++;
    for (int index = 0; index < 8; index++)
      step(1'b1, index > 0, 1'b0);
    drain();
    end_case($sformatf("%0d words kept, %0d writes with %0d words in flight, last sample kept in cycle %0d of the release",
                       kept_count, full_writes, InFlight, limit));
  endtask

  // Two literals in a row fill the queue, and from then on every write goes
  // into the slot that E3 reads in the same cycle.
  task automatic write_while_read();
    begin_case("write_while_read");
    restart();
    step(1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 24; index++)
      step(1'b1, 1'b1, 1'b0, index == 4 || index == 5);
    drain();
    require(leaving_writes >= 3, "writes into the slot leaving E3");
    end_case($sformatf("%0d words kept, %0d writes into the slot leaving E3", kept_count, leaving_writes));
  endtask

  // Literals in E3 stall E1 and E2 for one cycle. The second word of the
  // first pair repeats the literal, so the bypass compare finds it equal.
  task automatic literal_second_cycle();
    logic [127:0] data;
    logic [127:0] repeated;
    bit           kept;
    begin_case("literal_second_cycle");
    restart();
    step(1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 16; index++) begin
      data = random_word();
      if (index == 2)
        repeated = data;
      if (index == 3)
        data = repeated;
      step_data(1'b1, 1'b1, 1'b0, index == 3 || index == 9, 1'b0, data, kept);
    end
    drain();
    require(bypass_equal > 0, "insert with equal words in E2 and E3");
    require(bypass_differ > 0, "insert with different words in E2 and E3");
    end_case($sformatf("%0d words kept, %0d inserts with equal and %0d with different words in E2",
                       kept_count, bypass_equal, bypass_differ));
  endtask

  // Samples that are not kept overwrite the port slot, and the pointer
  // stays where it is.
  task automatic not_kept();
    begin_case("not_kept");
    restart();

    // Stripe start sought
    repeat (8)
      step(1'b1, 1'b0, 1'b0);
    step_keep(1'b1, 1'b0);

    // Input valid one cycle in three, with a pause
    for (int index = 0; index < 24; index++)
      step(index < 12 || index > 16, index % 3 == 0, 1'b0);
    step_keep(1'b1, 1'b0);
    drain();
    require(longest_held_pointer >= 8, "eight samples in a row not kept");
    end_case($sformatf("%0d words kept, pointer held for up to %0d cycles", kept_count, longest_held_pointer));
  endtask

  // Clear with words in flight, with a write and a keep in the same cycle
  task automatic clear_mid_row();
    begin_case("clear_mid_row");
    restart();
    step(1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 9; index++)
      step(1'b1, 1'b1, index > 5);
    require(model.in_flight() == InFlight, "five words in flight at the clear");
    step_clear(1'b1, 1'b1);
    require(model.fill == 0 && model.in_flight() == 0, "model empty after the clear");

    // First word after the clear
    step(1'b1, 1'b0, 1'b0);
    require(model.port.slot == 0, "first word after the clear in slot 0");
    step_keep(1'b1, 1'b0);
    for (int index = 0; index < 9; index++)
      step(1'b1, 1'b1, 1'b0);
    drain();
    end_case($sformatf("%0d words kept, %0d clear", kept_count, clear_count - 1));
  endtask

  // Direction off in mid-row: the pipeline drains while the last sample
  // waits in its slot, and is kept when the input resumes.
  task automatic disable_mid_row();
    begin_case("disable_mid_row");
    restart();
    step(1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 7; index++)
      step_keep(1'b1, 1'b0);
    require(model.port.valid, "sample waiting at the disable");
    repeat (30)
      step(1'b0, 1'b0, 1'b0);
    step_keep(1'b1, 1'b0);
    for (int index = 0; index < 7; index++)
      step_keep(1'b1, 1'b0);
    drain();
    end_case($sformatf("%0d words kept, input off for 30 cycles", kept_count));
  endtask

  // Random input, keep, link hold, literals, pauses and rare clears. Each
  // draw has a statement of its own, because the order in which arguments
  // are evaluated is not fixed.
  task automatic random_traffic();
    bit hold;
    bit write_draw;
    bit keep_draw;
    bit literal_draw;
    int pause;
    bit kept;
    bit was_written;
    begin_case("random");
    restart();
    hold        = 1'b0;
    pause       = 0;
    was_written = 1'b0;
    for (int index = 0; index < RandomCycles; index++) begin
      if (chance(1) && pause == 0)
        pause = 5 + int'(next_random() % 20);
      hold         = hold ? chance(70) : chance(15);
      write_draw   = chance(75) && pause == 0;
      keep_draw    = chance(pause > 0 ? 30 : 85);
      literal_draw = chance(25);
      if (pause > 0)
        pause--;
      if (index > 0 && int'(next_random() % 1000) < 3) begin
        step_clear(write_draw, keep_draw);
        was_written = 1'b0;
      end else begin
        step_data(write_draw, keep_draw, hold, literal_draw, 1'b0, random_word(), kept);
        if (kept && !was_written)
          late_keeps++;
        was_written = write_draw;
      end
    end
    drain();
    require(kept_count > RandomCycles / 3, "a third of the cycles with a kept word");
    require(full_writes > 0, "writes with five words in flight");
    require(leaving_writes > 0, "writes into the slot leaving E3");
    require(late_keeps > 0, "keeps after a cycle without a write");
    end_case($sformatf("%0d cycles, %0d words kept, %0d full writes, %0d writes into the slot leaving E3, %0d late keeps, %0d clears",
                       RandomCycles, kept_count, full_writes, leaving_writes, late_keeps, clear_count - 1));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    failed_cases = 0;
    cycle        = 0;
    insert_seen  = 1'b0;
    #(DriveSkewNs);

    pointer_wrap();
    full_backpressure();
    write_while_read();
    literal_second_cycle();
    not_kept();
    clear_mid_row();
    disable_mid_row();
    random_traffic();

    if (failed_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d cases failed", failed_cases);
      $display("BENCH FAIL: %0d of 8 cases", failed_cases);
    end
    $finish;
  end

endmodule
