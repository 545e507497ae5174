# ==============================================================================
# clock_report.tcl              clock tree skew, latency and port spread
# ==============================================================================

# Sourced in a flow step with the design timed, or run on its own through the
# flow's run target with CLOCK_REPORT_DATABASE (and CLOCK_REPORT_SPEF once
# routed). Arrivals are midway between early and late, as the port budgets
# count them.

namespace eval clock_report {
  variable spread_limit 30.0
  variable source_of
  array set source_of {}

  # Arrival of the rising clock edge at a pin, or empty where none arrives
  proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set pattern "\\([string map {[ \\[ ] \\]} $clock] \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)"
    if {[regexp $pattern $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  # Register clock pins of a clock, without macros and clock gates
  proc sinks {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      lappend pins $pin
    }
    return $pins
  }

  # Root of a clock pin: one of the four root gates, or the clock port
  proc source {iterm} {
    variable source_of
    set net [$iterm getNet]
    set walked {}
    while {1} {
      if {$net eq "NULL"} {
        set found none
        break
      }
      set name [$net getName]
      if {[info exists source_of($name)]} {
        set found $source_of($name)
        break
      }
      lappend walked $name
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        set found [expr {[llength $ports] ? "[lindex $ports 0] (ungated)" : "none"}]
        break
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {u_gate_(enc[01]|dec[01])\W+u_icg$} [string map {\\ {}} [$inst getName]] -> direction]} {
        set found $direction
        break
      }
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set found "[$inst getName] ($master)"
        break
      }
    }
    foreach name $walked {
      set source_of($name) $found
    }
    return $found
  }

  # Registers at the ends of port paths, as clock pin names
  proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
      }
    }
    set found {}
    foreach end [find_timing_paths -path_delay max -from $inputs \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_path_delay] && [$end is_check]} {
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
      dict set found [get_full_name $pin] 1
    }
    return $found
  }

  proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
  }
}

# ------------------------------------------------------------------------------
# Design on its own
# ------------------------------------------------------------------------------

if {[info exists ::env(CLOCK_REPORT_DATABASE)] && [ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CLOCK_REPORT_DATABASE)
  source $::env(LAYER_PARASITICS_FILE)
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_CONSTRAINTS)
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
    }
  }
  set ::clock_report_name $::env(CLOCK_REPORT_NAME)
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set corners [lmap scene [sta::scenes] {$scene name}]
set clocks  [lmap clock [all_clocks] {get_name $clock}]
set ports   [clock_report::port_registers]
set report  [open $::env(REPORTS_DIR)/${::clock_report_name}_clocks.rpt w]
set failures {}

proc clock_line {report text} {
  puts $report $text
  puts $text
}

# The flow prints this report at several stages into one log, so each
# report names its variant and stage.
clock_line $report "clock report of $::env(FLOW_VARIANT)/$::clock_report_name"
clock_line $report [format "%-10s %-6s %-22s %6s %8s %8s %8s %6s" \
  clock corner group sinks first mean last skew]
array unset arrival
array unset slew
foreach clock $clocks {
  set pins [clock_report::sinks $clock]
  foreach corner $corners {
    array unset group
    foreach pin $pins {
      set name [get_full_name $pin]
      set time [clock_report::arrival $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      set arrival($clock,$corner,$name) $time
      lappend group(all) $time
      lappend group([clock_report::source [sta::sta_to_db_pin $pin]]) $time
    }
    foreach name [concat all [lsort [lsearch -all -inline -not [array names group] all]]] {
      lassign [clock_report::statistics $group($name)] first mean last
      clock_line $report [format "%-10s %-6s %-22s %6d %8.1f %8.1f %8.1f %6.1f" $clock $corner \
        $name [llength $group($name)] $first $mean $last [expr {$last - $first}]]
    }
    set clock_mean($clock,$corner) [lindex [clock_report::statistics $group(all)] 1]
  }
  foreach pin $pins {
    set slew([get_full_name $pin]) [get_property $pin slew_max]
  }
}

# ------------------------------------------------------------------------------
# Port registers against the mean
# ------------------------------------------------------------------------------

clock_line $report ""
clock_line $report [format "%-10s %-6s %6s %9s  %s" clock corner ports spread "farthest register"]
foreach clock $clocks {
  foreach corner $corners {
    set worst 0.0
    set farthest ""
    set count 0
    foreach name [dict keys $ports] {
      if {![info exists arrival($clock,$corner,$name)]} {
        continue
      }
      incr count
      set offset [expr {abs($arrival($clock,$corner,$name) - $clock_mean($clock,$corner))}]
      if {$offset > $worst} {
        set worst $offset
        set farthest $name
      }
    }
    clock_line $report [format "%-10s %-6s %6d %9.1f  %s" $clock $corner $count $worst $farthest]
    if {$worst > $clock_report::spread_limit} {
      lappend failures "$clock at $corner: port register $farthest is [format %.1f $worst] ps\
        from the mean, over $clock_report::spread_limit ps"
    }
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins against the registers that drive them
# ------------------------------------------------------------------------------

clock_line $report ""
clock_line $report [format "%-36s %-6s %8s %9s %6s" macro corner pin drivers lead]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro  [get_cells [$inst getName]]
  set clocks_in {}
  set data_in {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin name] in {clk rclk wclk}} {
      lappend clocks_in $pin
    } else {
      lappend data_in $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $data_in -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend drivers [get_full_name $pin]
    }
  }
  foreach corner $corners {
    set times {}
    foreach name $drivers {
      if {[info exists arrival(clk,$corner,$name)]} {
        lappend times $arrival(clk,$corner,$name)
      }
    }
    set pin_times [lmap pin $clocks_in {clock_report::arrival $pin clk $corner}]
    if {[llength $times] == 0 || "" in $pin_times} {
      clock_line $report [format "%-36s %-6s  no clock or no driving registers" [$inst getName] $corner]
      lappend failures "[$inst getName] has no clock or no driving registers at $corner"
      continue
    }
    set driven [lindex [clock_report::statistics $times] 1]
    set pin_mean [lindex [clock_report::statistics $pin_times] 1]
    clock_line $report [format "%-36s %-6s %8.1f %9.1f %6.1f" [$inst getName] $corner \
      $pin_mean $driven [expr {$driven - $pin_mean}]]
  }
}

# ------------------------------------------------------------------------------
# Clock ports without a tree, clock pin slew
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 1} {
      lappend failures "port [get_full_name $port] drives $registers registers with no tree"
    }
  }
}

set worst_slew 0.0
set worst_pin ""
foreach name [array names slew] {
  if {$slew($name) > $worst_slew} {
    set worst_slew $slew($name)
    set worst_pin $name
  }
}
clock_line $report ""
clock_line $report [format "clock pin slew, worst of %s: %.1f ps at %s" [join $corners ", "] \
  $worst_slew $worst_pin]

foreach failure $failures {
  clock_line $report "FAIL $failure"
}
close $report

if {[llength $failures] > 0} {
  if {[info exists ::clock_report_lenient] && $::clock_report_lenient} {
    utl::warn FLW 970 "[llength $failures] clock checks failed, see ${::clock_report_name}_clocks.rpt."
  } else {
    utl::error FLW 970 "[llength $failures] clock checks failed, see ${::clock_report_name}_clocks.rpt."
  }
}
