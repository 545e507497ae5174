# ==============================================================================
# rlc_slice.sdc          slice constraints for both modes
# ==============================================================================

# Units are ps and fF, as in the ASAP7 libraries. The mode comes from the mode
# file that sources this one, else from SDC_MODE in the environment, and the
# functional period from the speed grade's mode file.
if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
}
if {$sdc_mode ni {func shift}} {
    error "rlc_slice.sdc: unknown mode '$sdc_mode'"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The functional period is the speed grade's: 1000 ps for the 1.0 GHz grade,
# which the grade's mode file may lower by setting sdc_func_period first
# (833.3 ps for the 1.2 GHz grade). Scan shift stays at 10 ns in every grade.
if {![info exists sdc_func_period]} {
    set sdc_func_period 1000
}
set clk_period      [dict get [list func $sdc_func_period shift 10000] $sdc_mode]
set ring_clk_period 10000

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they take twice the cell derate.
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set port_driver BUFx4_ASAP7_75t_L
set port_load   4

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is left free in scan shift, so that both of its transitions at the
# scan enables and clock gate test enables are timed against the tester's
# budget under Core scan.
if {$sdc_mode eq "func"} {
    # Functional mode holds scan_en at 0, which keeps the scan muxes on
    # functional data and the clock gates on their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

# Link streams, north edge
set link_budget  450
set link_inputs  [get_ports -filter "direction == input"  lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]

set_input_delay  {*}$clk_outside -max $link_budget $link_inputs
set_input_delay  {*}$clk_outside -min 0            $link_inputs
set_output_delay {*}$clk_outside -max $link_budget $link_outputs
set_output_delay {*}$clk_outside -min 0            $link_outputs

# Pixel streams, south edge
set pixel_budget  500
set pixel_inputs  [get_ports -filter "direction == input"  pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]

set_input_delay  {*}$clk_outside -max $pixel_budget $pixel_inputs
set_input_delay  {*}$clk_outside -min 0             $pixel_inputs
set_output_delay {*}$clk_outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$clk_outside -min 0             $pixel_outputs

# Ring, west edge
set ring_budget  4000
set ring_inputs  [get_ports {ring_in_* scan_ring_in}]
set ring_outputs [get_ports {ring_out_* scan_ring_out}]

set_input_delay  {*}$ring_clk_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clk_outside -min 0            $ring_inputs
set_output_delay {*}$ring_clk_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0            $ring_outputs

# Core scan, west edge
set scan_budget  [expr {0.4 * $clk_period}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$clk_outside -min 0            $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0            $scan_outputs

# The ring chain shifts on ring_clk, whose registers take scan_en too. In
# scan shift the port is timed against ring_clk as well, with the same
# budget, so that its setup and hold at the ring chain are checked. At the
# clk registers this arrival falls under the ring_clk to clk bound below,
# and the clk budget above times them in full.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$ring_clk_outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_clk_outside -min 0            -add_delay [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers.
# Only the wire to the first stage is bounded, to one period of the clock
# that samples it, and it has no hold check. The zero input delay gives the
# bound a start, since some timers leave an unclocked input untimed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n into the ring_clk synchronizer, as rst_n
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

set crossing_bound $clk_period

# Every crossing ends in a two-flop synchronizer or in data that a
# synchronized handshake holds. The path is bounded to one clk period, well
# inside the two synchronizer cycles that the handshake waits, and has no
# hold check since the clocks have no phase relation.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring controls into the core, as above
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
