// ============================================================================
// pulse_tb.sv                 short pulses through timed kit cells
// ============================================================================

module rlc_pulse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Delays and stimulus
  // ==========================================================================

  // Late delays of pulse_cells.sdf in ps, every edge alike
  localparam int XorDelay        = 20;
  localparam int BufferDelay     = 10;
  localparam int WireDelay       = 20;
  localparam int WireBufferDelay = 3;

  localparam int Widths [5] = '{5, 10, 15, 25, 40};
  localparam int Skews  [2] = '{3, 30};
  localparam int SettlePs   = 200;

  localparam int CellPath = 0;
  localparam int WirePath = 1;

  // ==========================================================================
  // Cells
  // ==========================================================================

  logic a = 1'b0;
  logic b = 1'b0;
  logic w = 1'b0;
  wire  y;
  wire  z;

  rlc_pulse_cells dut (
    .a (a),
    .b (b),
    .w (w),
    .y (y),
    .z (z)
  );

  // ==========================================================================
  // Output edges
  // ==========================================================================

  int      edges [2];
  realtime last_edge [2];
  bit      watching;
  int      unknown_edges;

  always @(y) begin
    edges[CellPath]++;
    last_edge[CellPath] = $realtime;
    if (watching && $isunknown(y)) unknown_edges++;
  end

  always @(z) begin
    edges[WirePath]++;
    last_edge[WirePath] = $realtime;
    if (watching && $isunknown(z)) unknown_edges++;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  bit zero_delay;
  int failures;
  int short_rows;
  int short_passed;
  int long_rows;
  int long_changed;

  function automatic string path_name(int path);
    return path == CellPath ? "cell" : "wire";
  endfunction

  function automatic int path_delay(int path);
    if (zero_delay) return 0;
    return path == CellPath ? XorDelay + BufferDelay : WireDelay + WireBufferDelay;
  endfunction

  // A path passes a pulse only if it is at least as wide as the delay of
  // every stage on it.
  function automatic int widest_stage(int path);
    if (zero_delay) return 0;
    return path == CellPath ? (XorDelay > BufferDelay ? XorDelay : BufferDelay)
                            : (WireDelay > WireBufferDelay ? WireDelay : WireBufferDelay);
  endfunction

  task automatic drive(int path, logic value);
    if (path == CellPath) a = value;
    else w = value;
  endtask

  task automatic fail(string reason);
    $display("PULSE FAIL %s", reason);
    failures++;
  endtask

  task automatic settle(int path);
    #(SettlePs * 1ps);
    if (path == CellPath && y !== 1'b0 && y !== 1'b1) fail($sformatf("y is %b at %0t", y, $realtime));
    if (path == WirePath && z !== 1'b0 && z !== 1'b1) fail($sformatf("z is %b at %0t", z, $realtime));
  endtask

  task automatic record(string row, int expected, int seen, int full);
    $display("PULSE %s expected %0d seen %0d", row, expected, seen);
    if (zero_delay) begin
      if (seen != expected) fail($sformatf("%s lost in the zero-delay run", row));
    end else if (expected == 0) begin
      short_rows++;
      if (seen != 0) short_passed++;
      if (seen != 0 && seen != full) fail($sformatf("%s gave %0d edges, neither 0 nor %0d", row, seen, full));
    end else begin
      long_rows++;
      if (seen != expected) long_changed++;
    end
  endtask

  // Delay of a long step up and down
  task automatic measure_delay(int path);
    realtime start;
    int      rise;
    int      fall;

    start = $realtime;
    drive(path, 1'b1);
    settle(path);
    rise = int'((last_edge[path] - start) / 1ps);
    start = $realtime;
    drive(path, 1'b0);
    settle(path);
    fall = int'((last_edge[path] - start) / 1ps);
    $display("PULSE delay %s rise %0d ps fall %0d ps expected %0d ps", path_name(path), rise, fall,
             path_delay(path));
    if (rise != path_delay(path) || fall != path_delay(path))
      fail($sformatf("%s delay is not that of the SDF file", path_name(path)));
  endtask

  task automatic send_pulse(int path, int width);
    int first;

    first = edges[path];
    drive(path, 1'b1);
    #(width * 1ps);
    drive(path, 1'b0);
    settle(path);
    record($sformatf("width %s %0d ps", path_name(path), width), width >= widest_stage(path) ? 2 : 0,
           edges[path] - first, 2);
  endtask

  // Both XOR inputs rise and then fall, b trailing a by the skew, so the
  // output should carry a pulse as wide as the skew after each step.
  task automatic send_skew(int skew);
    int first;
    int passes;

    first = edges[CellPath];
    a = 1'b1;
    #(skew * 1ps);
    b = 1'b1;
    settle(CellPath);
    a = 1'b0;
    #(skew * 1ps);
    b = 1'b0;
    settle(CellPath);
    passes = skew >= widest_stage(CellPath);
    record($sformatf("skew %0d ps", skew), passes ? 4 : 0, edges[CellPath] - first, 4);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-12, 0, " ps", 0);
    zero_delay = $test$plusargs("zero_delay");
    #(SettlePs * 1ps);
    watching = 1'b1;

    measure_delay(CellPath);
    measure_delay(WirePath);
    foreach (Widths[i]) send_pulse(CellPath, Widths[i]);
    foreach (Widths[i]) send_pulse(WirePath, Widths[i]);
    foreach (Skews[i]) send_skew(Skews[i]);

    if (unknown_edges != 0) fail($sformatf("%0d output edges to an unknown value", unknown_edges));

    // Verdict
    if (failures != 0) begin
      $error("pulse check failed");
    end else if (zero_delay) begin
      $display("PULSE zero delay, every pulse passed");
    end else if (short_passed == 0 && long_changed == 0) begin
      $display("PULSE inertial");
    end else if (short_passed == short_rows && long_changed == 0) begin
      $display("PULSE transport");
    end else begin
      $display("PULSE mixed, %0d of %0d short pulses passed, %0d of %0d long pulses changed",
               short_passed, short_rows, long_changed, long_rows);
    end
    $finish;
  end

endmodule
