// ============================================================================
// hazards_trace.sv                     stimulus trace beside the testbench
// ============================================================================

module rlc_hazards_trace;

  timeunit 1ns;
  timeprecision 1ps;

  // Each line is printed a fifth of a clk period after the rising edge,
  // when the monitor and the main thread of the testbench have both run.
  always @(posedge rlc_slice_tb.clk) begin
    #(rlc_slice_tb.period_ns / 5.0);
    $display("T cycle=%0d random=%08h rst_n=%b pass=%0d,%0d,%0d,%0d word=%0d,%0d,%0d,%0d gap_pct=%0d ready_pct=%0d in_valid=%b%b%b%b in_ready=%b%b%b%b link_ready=%b%b out_valid=%b%b%b%b underrun=%b%b out_words=%0d,%0d,%0d,%0d",
             rlc_slice_tb.cycle, rlc_slice_tb.random_state, rlc_slice_tb.rst_n,
             rlc_slice_tb.src_pass[0], rlc_slice_tb.src_pass[1], rlc_slice_tb.src_pass[2], rlc_slice_tb.src_pass[3],
             rlc_slice_tb.src_ptr[0], rlc_slice_tb.src_ptr[1], rlc_slice_tb.src_ptr[2], rlc_slice_tb.src_ptr[3],
             rlc_slice_tb.src_gap_pct[0], rlc_slice_tb.sink_ready_pct[0],
             rlc_slice_tb.in_tvalid[0], rlc_slice_tb.in_tvalid[1], rlc_slice_tb.in_tvalid[2], rlc_slice_tb.in_tvalid[3],
             rlc_slice_tb.in_tready[0], rlc_slice_tb.in_tready[1], rlc_slice_tb.in_tready[2], rlc_slice_tb.in_tready[3],
             rlc_slice_tb.out_tready[0], rlc_slice_tb.out_tready[1],
             rlc_slice_tb.out_tvalid[0], rlc_slice_tb.out_tvalid[1], rlc_slice_tb.out_tvalid[2], rlc_slice_tb.out_tvalid[3],
             rlc_slice_tb.out_underrun[2], rlc_slice_tb.out_underrun[3],
             rlc_slice_tb.out_total[0], rlc_slice_tb.out_total[1], rlc_slice_tb.out_total[2], rlc_slice_tb.out_total[3]);
  end

  // Ring inputs
  always @(posedge rlc_slice_tb.ring_clk) begin
    #0.1;
    $display("R time=%0d ring_in=%b%b%b%b ring_rst_n=%b", $time, rlc_slice_tb.ring_in_sdata,
             rlc_slice_tb.ring_in_shift, rlc_slice_tb.ring_in_capture, rlc_slice_tb.ring_in_update,
             rlc_slice_tb.ring_rst_n);
  end

endmodule
