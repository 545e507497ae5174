# ==============================================================================
# synth.tcl          gatesyn synthesis of the slice
# ==============================================================================

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set top        ""
set out_dir    ""
set sdc_file   ""
set threads    1
set effort     high
set libraries  {}
set lefs       {}
set includes   {}
set parameters {}
set sources    {}

while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top     { set argv [lassign $argv top] }
        -out     { set argv [lassign $argv out_dir] }
        -sdc     { set argv [lassign $argv sdc_file] }
        -threads { set argv [lassign $argv threads] }
        -effort  { set argv [lassign $argv effort] }
        -lib     { set argv [lassign $argv file]; lappend libraries $file }
        -lef     { set argv [lassign $argv file]; lappend lefs $file }
        -include { set argv [lassign $argv dir];  lappend includes $dir }
        -param   { set argv [lassign $argv pair]; lappend parameters $pair }
        default  { lappend sources $word }
    }
}

foreach {name value} [list -top $top -out $out_dir -sdc $sdc_file -lib $libraries -lef $lefs sources $sources] {
    if {$value eq ""} { error "synth.tcl: $name is missing" }
}
file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library gives the units (ps, fF), so the macros' views in ns and
# pF come last.
read_liberty $libraries
read_lef $lefs

# Barred as in the platform (pin access), and every flip-flop without an
# SDFH scan twin of the same size. Flops are LVT only, since the scan swap
# after the floorplan keeps the Vt, and SLVT flops (a quarter of all cells)
# would use most of the SLVT share.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set read_options [list -top $top]
foreach dir $includes {
    lappend read_options -include $dir
}
foreach pair $parameters {
    lappend read_options -parameter $pair
}
read_rtl {*}$read_options $sources

# Registers keep their names, polarity and count, so that the RTL check of
# sign-off can pair them one to one, at about 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Inferred gates below the four root gates. Each drives 16 to 32 flops, so
# that the tree builder gives every gated net a tree of its own.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16 -max_bits 32

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort $effort -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cell_usage.txt
report_design_area           > $out_dir/area.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types           > $out_dir/electrical.txt
report_self_check            > $out_dir/self_check.txt

# Summary by kind and Vt
set counts [dict create total 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    switch -glob -- $master {
        TIE*  { dict incr counts ties }
        DFF*  { dict incr counts flops }
        ICG*  { dict incr counts clock_gates }
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}

set cells   [expr {[dict get $counts total] - [dict get $counts macros]}]
set logic   [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" logic_cells $logic]
foreach key {buffers inverters ties flops clock_gates macros LVT RVT SLVT} {
    puts $summary [format "%-22s %d" $key [dict get $counts $key]]
}
puts $summary [format "%-22s %.1f" slvt_percent [expr {100.0 * [dict get $counts SLVT] / $cells}]]
puts $summary [format "%-22s %.1f" cell_area_um2 $area]
puts $summary [format "%-22s %.1f" ideal_slack_ps [worst_slack]]

# The estimate of the layout lists its latest path first.
set channel [open $out_dir/estimate.txt]
set estimate [read $channel]
close $channel
if {![regexp {slack (-?[0-9.]+)} $estimate -> slack]} {
    error "synth.tcl: no path slack in $out_dir/estimate.txt"
}
puts $summary [format "%-22s %.1f" estimate_slack_ps $slack]
close $summary
