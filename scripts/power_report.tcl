# ==============================================================================
# power_report.tcl          power of a netlist from simulated activity
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs from the environment
# ------------------------------------------------------------------------------

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_report: $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path] || [file size $path] == 0} {
    error "power_report: $name file '$path' is missing or empty"
  }
  return $path
}

set netlist   [need_file POWER_NETLIST]
set saif      [need_file POWER_SAIF]
set sdc       [need_file POWER_SDC]
set scope     [need POWER_SCOPE]
set out       [need POWER_OUT]
set flow_home [need FLOW_HOME]
set top       [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : "rlc_slice"}]
set spef      [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set min_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 95.0}]

# ------------------------------------------------------------------------------
# Libraries at the typical corner
# ------------------------------------------------------------------------------

set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "power_report: expected one $group $vt TT library in $lib_dir, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# The macro views are typical-only, so their figures are estimates.
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_verilog $netlist
link_design $top

# A netlist with parasitics has its clock tree, so the SDC propagates clocks.
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
}

# The period goes into the report, so that the figures can be held to the
# speed grade of the activity.
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  error "power_report: $sdc defines no clock clk"
}
set clk_period_ns [expr {[get_property $clock period] * [sta::unit_scale time] / 1e-9}]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The simulator records nets, not the pins of kit cells. The file is read
# once for the ports and the macro pins, and then each net's activity is put
# on every pin of that net.
read_saif -scope $scope $saif

set net_by_name [dict create]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $net_by_name $name]} {
    error "power_report: two nets read as '$name'"
  }
  dict set net_by_name $name $net
}

set handle [open $saif]
set path {}
set blocks {}
set duration 0
set unit 0.0
set nets_read 0
set nets_unknown 0
set pins_annotated 0
set unknown_time 0
set line_number 0
set scope_path [split $scope /]
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    lappend blocks instance
  } elseif {[regexp {^\((NET|PORT)$} $line]} {
    lappend blocks list
  } elseif {$line eq ")"} {
    if {[lindex $blocks end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set blocks [lrange $blocks 0 end-1]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> value]} {
    set duration $value
  } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> multiplier suffix]} {
    set unit [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $suffix]}]
  } elseif {[regexp {^\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TC|IG)\s+\d+\))+)\)$} $line -> name states]} {
    if {$path ne $scope_path} {
      continue
    }
    set counts [dict create T1 0 TX 0 TC 0]
    foreach {-> state value} [regexp -all -inline {\((\w+)\s+(\d+)\)} $states] {
      dict set counts $state $value
    }
    set name [string map {\\ {}} $name]
    incr nets_read
    if {![dict exists $net_by_name $name]} {
      incr nets_unknown
      continue
    }
    incr unknown_time [dict get $counts TX]
    set pins [get_pins -quiet -of_objects [dict get $net_by_name $name]]
    if {[llength $pins] == 0} {
      continue
    }
    incr pins_annotated [llength $pins]
    if {$duration == 0 || $unit == 0.0} {
      error "power_report: $saif gives nets before DURATION and TIMESCALE"
    }
    # Density in transitions per library time unit (ps)
    set seconds [expr {$duration * $unit}]
    set density [expr {[dict get $counts TC] / ($seconds / 1e-12)}]
    set duty [expr {double([dict get $counts T1]) / $duration}]
    set_power_activity -pins $pins -density $density -duty $duty
  } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)(\s|$)} $line]} {
    if {[regexp {^\(SAIFILE$} $line]} {
      lappend blocks file
    }
  } else {
    error "power_report: $saif line $line_number not understood: $line"
  }
}
close $handle

if {$duration == 0 || $unit == 0.0} {
  error "power_report: $saif has no DURATION or TIMESCALE"
}
if {$nets_read == 0} {
  error "power_report: $saif has no nets under scope '$scope'"
}
if {$nets_unknown > 0} {
  error "power_report: $nets_unknown nets of $saif are not in $netlist"
}

# Share of the netlist's pins that the activity covers
set pins_total 0
dict for {name net} $net_by_name {
  incr pins_total [llength [get_pins -quiet -of_objects $net]]
}
set annotated [expr {100.0 * $pins_annotated / max(1, $pins_total)}]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power > [file rootname $out].rpt
report_activity_annotation >> [file rootname $out].rpt

# design_power gives internal, switching, leakage and total power in W for
# the design and then for each group.
set groups {design sequential combinational clock macro pad}
set kinds  {internal switching leakage total}
set power  [dict create]
foreach value [sta::design_power [sta::cmd_scene]] {
  set position [dict size $power]
  set key [lindex $groups [expr {$position / 4}]]_[lindex $kinds [expr {$position % 4}]]_mw
  dict set power $key [expr {1000.0 * $value}]
}
if {[dict size $power] != 24} {
  error "power_report: the timer gave [dict size $power] power figures, not 24"
}
dict set power std_cell_mw [expr {[dict get $power design_total_mw] \
  - [dict get $power macro_total_mw] - [dict get $power pad_total_mw]}]

set report [open $out w]
foreach {name value} [list \
    netlist              $netlist \
    activity             $saif \
    scope                $scope \
    parasitics           [expr {$spef eq "" ? "none" : $spef}] \
    constraints          $sdc \
    clk_period_ns        [format %.4f $clk_period_ns] \
    corner               "TT, typical libraries" \
    duration_ns          [format %.3f [expr {$duration * $unit / 1e-9}]] \
    nets_in_activity     $nets_read \
    pins_annotated_pct   [format %.2f $annotated] \
    unknown_time_pct     [format %.3f [expr {100.0 * $unknown_time / ($duration * $nets_read)}]]] {
  puts $report [format "%-26s %s" $name $value]
}
dict for {name value} $power {
  puts $report [format "%-26s %.6f" $name $value]
}
close $report

if {$annotated < $min_annotated} {
  error [format "power_report: activity covers %.1f%% of the pins, below %.1f%%" $annotated $min_annotated]
}
puts "power_report: wrote $out"
