# ==============================================================================
# timing_summary.tcl            slack, cells and area of a flow step
# ==============================================================================

# Worst and total slack of one side at one corner, over every endpoint
proc corner_slack {side corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -scenes $corner \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total $failing]
}

# Writes REPORTS_DIR/STEP_summary.rpt and prints it
proc timing_summary {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set lines {}
  foreach {side corner} {max slow max fast min slow min fast} {
    lassign [corner_slack $side $corner] worst total failing
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-6s %-5s worst %8.1f ps  total %10.1f ps  failing %6d" \
      $name $corner $worst $total $failing]
  }
  lappend lines [format "cells  %d (no taps, fillers or macros), area %.1f um2" $cells $area]

  set report [open $::env(REPORTS_DIR)/${step}_summary.rpt w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}
