# ==============================================================================
# clock_power_estimate.tcl      clock power of a trial database
# ==============================================================================

# Trials end at global route, before any netlist run can give them activity,
# so the released layout's workload activity stands in. Nets of the functional
# logic keep their names from layout to layout. A clock buffer's net takes the
# activity of the gate net above it, since the buffers and their names are
# the trial's own. Figures compare trials with each other, not with the
# power checks.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_power_estimate: $name is not set"
  }
  return $::env($name)
}

set database [need ESTIMATE_DATABASE]
set saif     [need ESTIMATE_SAIF]
set scope    [need ESTIMATE_SCOPE]
set sdc      [need ESTIMATE_SDC]
set out      [need ESTIMATE_OUT]
foreach path [list $database $saif $sdc] {
  if {![file readable $path]} {
    error "clock_power_estimate: '$path' is missing"
  }
}

# ------------------------------------------------------------------------------
# Libraries at the typical corner, design and wires
# ------------------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Activity of each net
# ------------------------------------------------------------------------------

set activity [dict create]
set handle [open $saif]
set path {}
set blocks {}
set duration 0
set unit 0.0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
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
    if {$path ne [split $scope /]} {
      continue
    }
    set counts [dict create T1 0 TC 0]
    foreach {-> state value} [regexp -all -inline {\((\w+)\s+(\d+)\)} $states] {
      dict set counts $state $value
    }
    set seconds [expr {$duration * $unit}]
    dict set activity [string map {\\ {}} $name] [list \
      [expr {[dict get $counts TC] / ($seconds / 1e-12)}] \
      [expr {double([dict get $counts T1]) / $duration}]]
  }
}
close $handle
if {[dict size $activity] == 0} {
  error "clock_power_estimate: $saif has no nets under scope '$scope'"
}

# Net above a chain of clock buffers
proc gate_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set known 0
set unknown 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set source [string map {\\ {}} [[gate_net $net] getName]]
  if {![dict exists $activity $source]} {
    incr unknown
    continue
  }
  incr known
  set pins [get_pins -quiet -of_objects [get_nets [string map {\\ {}} [$net getName]]]]
  if {[llength $pins] > 0} {
    lassign [dict get $activity $source] density duty
    set_power_activity -pins $pins -density $density -duty $duty
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set report [open $out w]
puts $report [format "%-28s %s" database $database]
puts $report [format "%-28s %d of %d" nets_with_activity $known [expr {$known + $unknown}]]
set groups {design sequential combinational clock macro pad}
set kinds  {internal switching leakage total}
set index 0
foreach value [sta::design_power [sta::cmd_scene]] {
  puts $report [format "%-28s %.4f" [lindex $groups [expr {$index / 4}]]_[lindex $kinds [expr {$index % 4}]]_mw \
    [expr {1000.0 * $value}]]
  incr index
}
close $report
if {$index != 24} {
  error "clock_power_estimate: the timer gave $index power figures, not 24"
}
