// ============================================================================
// rlc_held_tb.sv                  held data of the ring crossings
// ============================================================================

module rlc_held_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RingPeriodNs = 10.0;
  localparam real ResetNs      = 80.0;
  localparam real RunNs        = 20_000.0;
  localparam int  ErrorLimit   = 20;

  // Least counts of a run, so that a run whose traffic stalls fails
  localparam int LeastRequests     = 100;
  localparam int LeastRingTakes    = 250;
  localparam int LeastControlMoves = 50;
  localparam int LeastLateUpdates  = 10;
  localparam int LeastResets       = 3;

  // ==========================================================================
  // Clocks, resets and the two modules
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic core_reset_n;
  logic core_reset;
  logic ring_reset_n;
  logic ring_reset;

  logic ring_in_sdata   = 1'b0;
  logic ring_in_shift   = 1'b0;
  logic ring_in_capture = 1'b0;
  logic ring_in_update  = 1'b0;
  logic ring_out_sdata;
  logic ring_out_shift;
  logic ring_out_capture;
  logic ring_out_update;

  logic         cfg_request;
  logic [3:0]   cfg_enables;
  logic [5:0]   cfg_row_words;
  logic         cfg_counter_clear;
  logic         cfg_dict_off;
  logic         cfg_acknowledge;
  logic         status_request;
  logic         status_acknowledge;
  logic [103:0] status_snapshot;
  logic         core_in_reset;

  logic [3:0]      dir_clear;
  logic [3:0]      dir_run;
  logic [3:0]      dir_stop;
  logic [3:0][5:0] dir_row_words;
  logic [3:0]      dir_running;
  logic [3:0]      dir_idle     = '1;
  logic [3:0]      stripe_start = '0;
  logic [1:0]      frame_error  = '0;
  logic [1:0]      format_error = '0;
  logic [1:0]      underrun     = '0;
  logic [3:0]      gate_enable;
  logic            dict_off;

  // Reset synchronizers as in the slice
  rlc_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  rlc_sync u_ring_rst_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  rlc_ring u_ring (
    .ring_clk           (ring_clk),
    .rst                (ring_reset),
    .ring_in_sdata      (ring_in_sdata),
    .ring_in_shift      (ring_in_shift),
    .ring_in_capture    (ring_in_capture),
    .ring_in_update     (ring_in_update),
    .ring_out_sdata     (ring_out_sdata),
    .ring_out_shift     (ring_out_shift),
    .ring_out_capture   (ring_out_capture),
    .ring_out_update    (ring_out_update),
    .cfg_request        (cfg_request),
    .cfg_enables        (cfg_enables),
    .cfg_row_words      (cfg_row_words),
    .cfg_counter_clear  (cfg_counter_clear),
    .cfg_dict_off       (cfg_dict_off),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_snapshot    (status_snapshot),
    .core_in_reset      (core_in_reset)
  );

  rlc_control u_control (
    .clk                (clk),
    .rst                (core_reset),
    .cfg_request        (cfg_request),
    .cfg_enables        (cfg_enables),
    .cfg_row_words      (cfg_row_words),
    .cfg_counter_clear  (cfg_counter_clear),
    .cfg_dict_off       (cfg_dict_off),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_snapshot    (status_snapshot),
    .core_in_reset      (core_in_reset),
    .dir_clear          (dir_clear),
    .dir_run            (dir_run),
    .dir_stop           (dir_stop),
    .dir_row_words      (dir_row_words),
    .dir_running        (dir_running),
    .dir_idle           (dir_idle),
    .stripe_start       (stripe_start),
    .frame_error        (frame_error),
    .format_error       (format_error),
    .underrun           (underrun),
    .gate_enable        (gate_enable),
    .dict_off           (dict_off)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string       case_name;
  real         period_ns;
  bit          clocks_ready;
  bit          checking;
  bit          finished;
  int          errors;
  int unsigned core_random;
  int unsigned ring_random;
  int unsigned reset_random;

  task automatic fail(input string text);
    if (errors < ErrorLimit)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // Own generator, so that every simulator draws the same sequence
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each edge is placed at a whole multiple of the half period, so that the
  // mean period stays exact at 0.8333 ns on a 1 ps grid and the phase
  // against ring_clk drifts through the whole clk cycle.
  initial begin : core_clock
    real edge_ns;
    wait (clocks_ready);
    edge_ns = period_ns / 2.0;
    forever begin
      #(edge_ns - $realtime);
      clk = ~clk;
      edge_ns = edge_ns + period_ns / 2.0;
    end
  end

  // Rising edges at x3.3 ns, clear of every clk edge at 1.0 ns
  initial begin : ring_clock
    wait (clocks_ready);
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RingPeriodNs / 2.0);
      ring_clk = 1'b0;
      #(RingPeriodNs / 2.0);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Both decoders underrun in every cycle, so that the snapshot differs from
  // one clk cycle to the next. Framing and format errors come at random, a
  // running direction sees stripe starts, and a stopping one goes idle after
  // a few cycles.
  always @(posedge clk) begin
    int unsigned draw;
    for (int d = 0; d < 4; d++) begin
      draw = next_random(core_random);
      if (!dir_running[d])
        dir_idle[d] <= 1'b1;
      else if (dir_stop[d])
        dir_idle[d] <= dir_idle[d] || draw[3:0] == 4'd0;
      else
        dir_idle[d] <= 1'b0;
      stripe_start[d] <= dir_run[d] && !dir_stop[d] && draw[9:4] == 6'd0;
    end
    draw = next_random(core_random);
    underrun     <= 2'b11;
    frame_error  <= {draw[2:0] == 3'd0, draw[5:3] == 3'd0};
    format_error <= {draw[8:6] == 3'd0, draw[11:9] == 3'd0};
  end

  // ==========================================================================
  // Ring port
  // ==========================================================================

  // Inputs change on the falling edge, half a period clear of sampling.
  task automatic ring_step(input logic shift, input logic sdata, input logic capture,
                           input logic update);
    @(negedge ring_clk);
    ring_in_shift   <= shift;
    ring_in_sdata   <= sdata;
    ring_in_capture <= capture;
    ring_in_update  <= update;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // Segment bits 11:0 (dict_off, clear, row_words, enables), bit 11 first
  task automatic ring_load(input logic [11:0] image);
    for (int index = 11; index >= 0; index--)
      ring_step(1'b1, image[index], 1'b0, 1'b0);
  endtask

  // Random controls, with a row length out of range in one image of eight
  function automatic logic [11:0] random_image();
    int unsigned draw;
    logic [5:0]  row_words;
    draw = next_random(ring_random);
    if (draw[2:0] == 3'd0)
      row_words = draw[8:3] < 6'd8 ? draw[8:3] : 6'd33 + 6'(draw[12:9]);
    else
      row_words = 6'd8 + 6'(draw[16:9] % 25);
    return {draw[20], draw[22:21] == 2'd0, row_words, draw[26:23]};
  endfunction

  // A mix of new controls, repeated updates, captures, stray shifts and
  // pauses, until the run time is over
  task automatic ring_traffic();
    int unsigned draw;
    while ($realtime < RunNs) begin
      draw = next_random(ring_random);
      case (draw[3:0])
        0, 1, 2, 3, 4: begin
          ring_load(random_image());
          ring_idle(int'(draw[5:4]));
          ring_step(1'b0, 1'b0, 1'b0, 1'b1);
        end
        5, 6, 7, 8, 9:
          ring_step(1'b0, 1'b0, 1'b0, 1'b1);
        10, 11:
          ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        12:
          for (int count = 0; count <= int'(draw[8:4]) % 20; count++)
            ring_step(1'b1, draw[9 + count % 16], 1'b0, 1'b0);
        13:
          ring_idle(1 + int'(draw[8:4]));
        default: ;
      endcase
      ring_idle(int'(draw[11:10]));
    end
  endtask

  // ==========================================================================
  // Resets during the run
  // ==========================================================================

  int core_resets;
  int ring_resets;

  // Core reset, ring reset or both, 40 to 200 ns long, every 0.5 to 2.5 us,
  // asserted and released at any point of both clock cycles
  task automatic reset_traffic();
    int unsigned draw;
    real         length_ns;
    while ($realtime < RunNs - 3000.0) begin
      draw = next_random(reset_random);
      #(500.0 + real'(draw % 2000) + real'(draw[31:22]) / 1000.0);
      draw = next_random(reset_random);
      length_ns = 40.0 + real'(draw[7:0] % 160) + real'(draw[17:8]) / 1000.0;
      if (draw[19:18] != 2'd1) begin
        rst_n = 1'b0;
        core_resets++;
      end
      if (draw[19:18] != 2'd0) begin
        ring_rst_n = 1'b0;
        ring_resets++;
      end
      #(length_ns);
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Checks of the held data
  // ==========================================================================

  logic [11:0] controls;

  assign controls = {cfg_dict_off, cfg_counter_clear, cfg_row_words, cfg_enables};

  // Times of the edges that changed each side's held data or took it
  realtime control_change_ns [$];
  realtime control_take_ns   [$];
  realtime snapshot_change_ns[$];
  realtime ring_take_ns      [$];

  // Controls side, at every ring_clk edge: the values read here are those
  // before the edge, so a difference from the last edge was made by the
  // last edge, under the request that stood before it. A ring reset may
  // drop the request and the fields together.
  logic [11:0] controls_before;
  logic        request_before;
  logic        ring_reset_before;
  logic        update_before;
  logic        status_request_before;
  realtime     ring_edge_before_ns;
  bit          ring_seen;

  int      control_changes;
  int      control_faults;
  int      requests;
  int      late_updates;
  int      ring_takes;

  always @(posedge ring_clk) begin
    if (checking && ring_seen) begin
      if (controls !== controls_before) begin
        control_changes++;
        control_change_ns.push_back(ring_edge_before_ns);
        if (request_before === 1'b1 && ring_reset_before !== 1'b1) begin
          control_faults++;
          fail($sformatf("controls changed from %03h to %03h at the ring edge of %0.3f ns with the request high",
                         controls_before, controls, ring_edge_before_ns));
        end
      end
      if (cfg_request === 1'b1 && request_before !== 1'b1)
        requests++;
      if (cfg_request === 1'b1 && update_before === 1'b1)
        late_updates++;

      // A fall of the status request outside a ring reset is a take of the
      // snapshot at the edge before.
      if (status_request_before === 1'b1 && status_request === 1'b0 && ring_reset_before !== 1'b1) begin
        ring_takes++;
        ring_take_ns.push_back(ring_edge_before_ns);
      end
    end
    controls_before        = controls;
    request_before         = cfg_request;
    ring_reset_before      = ring_reset;
    update_before          = ring_in_update;
    status_request_before  = status_request;
    ring_edge_before_ns    = $realtime;
    ring_seen              = 1'b1;
  end

  // Status side, at every clk edge, in the same way under the acknowledge.
  // A rise of either acknowledge is a take in the core at the edge before.
  logic [103:0] snapshot_before;
  logic         acknowledge_before;
  logic         cfg_acknowledge_before;
  logic         core_reset_before;
  realtime      core_edge_before_ns;
  bit           core_seen;

  int      snapshot_changes;
  int      snapshot_faults;
  int      snapshot_writes;
  int      control_takes;
  int          counter_clears;
  bit          states_seen   [4][4];
  bit          counter_moved [6];
  logic [15:0] underrun_last;

  always @(posedge clk) begin
    if (checking && core_seen) begin
      if (status_snapshot !== snapshot_before) begin
        snapshot_changes++;
        snapshot_change_ns.push_back(core_edge_before_ns);
        if (acknowledge_before === 1'b1) begin
          snapshot_faults++;
          fail($sformatf("snapshot changed at the clk edge of %0.3f ns with the acknowledge high",
                         core_edge_before_ns));
        end
      end
      if (status_acknowledge === 1'b1 && acknowledge_before === 1'b0 && core_reset_before !== 1'b1)
        snapshot_writes++;
      if (cfg_acknowledge === 1'b1 && cfg_acknowledge_before === 1'b0 && core_reset_before !== 1'b1) begin
        control_takes++;
        control_take_ns.push_back(core_edge_before_ns);
      end
    end

    // What the snapshots show of the states and counters
    if (checking && status_snapshot !== snapshot_before && !$isunknown(status_snapshot)) begin
      for (int d = 0; d < 4; d++)
        states_seen[d][status_snapshot[2 * d +: 2]] = 1'b1;
      for (int c = 0; c < 6; c++)
        if (status_snapshot[8 + 16 * c +: 16] != 16'd0)
          counter_moved[c] = 1'b1;
      if (status_snapshot[23:8] < underrun_last)
        counter_clears++;
      underrun_last = status_snapshot[23:8];
    end

    snapshot_before        = status_snapshot;
    acknowledge_before     = status_acknowledge;
    cfg_acknowledge_before = cfg_acknowledge;
    core_reset_before      = core_reset;
    core_edge_before_ns    = $realtime;
    core_seen              = 1'b1;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // Least time from the last change before a take to the take, over all
  // takes with a change before them
  function automatic realtime least_age(input realtime takes[$], input realtime changes[$]);
    realtime least;
    int      next;
    least = RunNs;
    next  = 0;
    foreach (takes[index]) begin
      while (next < changes.size() && changes[next] < takes[index])
        next++;
      if (next > 0 && takes[index] - changes[next - 1] < least)
        least = takes[index] - changes[next - 1];
    end
    return least;
  endfunction

  task automatic summary();
    int      states_missed;
    int      counters_idle;
    realtime least_snapshot_age_ns;
    realtime least_controls_age_ns;

    least_snapshot_age_ns = least_age(ring_take_ns, snapshot_change_ns);
    least_controls_age_ns = least_age(control_take_ns, control_change_ns);

    $display("status: %0d snapshot writes, %0d changes, %0d with the acknowledge high, %0d ring takes, least age at a take %0.3f ns",
             snapshot_writes, snapshot_changes, snapshot_faults, ring_takes, least_snapshot_age_ns);
    $display("controls: %0d requests, %0d core takes, %0d changes, %0d with the request high, %0d updates during a request, least age at a take %0.3f ns",
             requests, control_takes, control_changes, control_faults, late_updates, least_controls_age_ns);
    $display("resets: %0d core, %0d ring; underrun counter of lane 0 cleared %0d times",
             core_resets, ring_resets, counter_clears);

    states_missed = 0;
    for (int d = 0; d < 4; d++)
      for (int s = 0; s < 4; s++)
        if (!states_seen[d][s])
          states_missed++;
    counters_idle = 0;
    for (int c = 0; c < 6; c++)
      if (!counter_moved[c])
        counters_idle++;

    // Traffic that reached too little
    if (requests < LeastRequests || ring_takes < LeastRingTakes)
      fail($sformatf("too few handshakes: %0d requests, %0d ring takes", requests, ring_takes));
    if (control_changes < LeastControlMoves)
      fail($sformatf("controls changed only %0d times", control_changes));
    if (late_updates < LeastLateUpdates)
      fail($sformatf("only %0d updates during a request", late_updates));
    if (states_missed != 0)
      fail($sformatf("%0d direction states never seen in a snapshot", states_missed));
    if (counters_idle != 0 || counter_clears == 0)
      fail($sformatf("%0d counters never moved, %0d clears", counters_idle, counter_clears));
    if (case_name == "resets" && (core_resets < LeastResets || ring_resets < LeastResets))
      fail($sformatf("only %0d core and %0d ring resets", core_resets, ring_resets));

    if (errors == 0)
      $display("PASS %s: %0d snapshot changes and %0d control changes, none under its handshake",
               case_name, snapshot_changes, control_changes);
    else
      $display("FAIL %s: %0d snapshot and %0d control changes under their handshake, %0d errors",
               case_name, snapshot_faults, control_faults, errors);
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

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("case=%s", case_name))
      case_name = "traffic";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (case_name != "traffic" && case_name != "resets") begin
      $display("case %s unknown", case_name);
      errors++;
      finish_run();
    end
    $display("case %s, clk period %0.4f ns, ring_clk period %0.1f ns, %0.0f ns",
             case_name, period_ns, RingPeriodNs, RunNs);

    core_random           = case_name == "resets" ? 32'h2545f491 : 32'h9e3779b9;
    ring_random           = case_name == "resets" ? 32'h7f4a7c15 : 32'h6d2b79f5;
    reset_random          = 32'h1b873593;
    underrun_last = '0;
    clocks_ready = 1'b1;

    // Both resets at twice their minimum length
    #(ResetNs);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(4);
    checking = 1'b1;

    if (case_name == "resets")
      fork
        ring_traffic();
        reset_traffic();
      join
    else
      ring_traffic();

    // Let the last handshakes end
    ring_idle(20);
    summary();
    finish_run();
  end

  // Watchdog
  initial begin
    #(RunNs * 5.0);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

endmodule
