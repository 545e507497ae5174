# ==============================================================================
# macro_taps.tcl                macro clock pins on early taps of the tree
# ==============================================================================

# Each macro gets one clock buffer next to its clock pins, fed from the net of
# its own gated tree whose arrival puts the pins MACRO_CLOCK_LEAD ps ahead of
# the registers that drive the macro at the slow corner. The lead pays for the
# macros' 50 ps hold time.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set lead      $::env(MACRO_CLOCK_LEAD)
set tap_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tap_cell  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set reach     [expr {30 * $dbu}]

# Rising arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Candidate nets and targets
# ------------------------------------------------------------------------------

# Candidates are the gated clock net of the macro and every net below it that
# only buffers reach, so that no further clock gate lies between.
array unset pins_of
array unset root_of
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  lappend pins_of($inst_name) $pin_name
  set root_of($inst_name) $net_name
}

array unset ::tap_candidates
array unset ::tap_load_arrival
foreach root [lsort -unique [lmap name [array names root_of] {set root_of($name)}]] {
  set nets [list [$block findNet $root]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set ::tap_candidates($root) {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    lappend ::tap_candidates($root) [list $net $loads]
  }
}

# Arrival and place of the load of a net that lies nearest to a point. The
# tap joins the net there, so the arrival there counts the net's own wire.
proc nearest_load {candidate x y} {
  set best ""
  set best_distance 1e12
  foreach load [lindex $candidate 1] {
    lassign $load iterm load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  set key [$best getId]
  if {![info exists ::tap_load_arrival($key)]} {
    set ::tap_load_arrival($key) [slow_arrival [sta_pin $best]]
  }
  return [list $::tap_load_arrival($key) $best_distance]
}

# The net whose arrival at its nearest load, plus the tap's own delay and
# about 0.1 ps/um of wire, comes nearest the target. Nets that pass near the
# macro come first, so that the branch to the tap stays short.
proc tap_arrival {candidate x y delay dbu} {
  lassign [nearest_load $candidate $x $y] time distance
  if {$time eq ""} {
    return 1e12
  }
  expr {$time + $delay + 0.1 * $distance / $dbu}
}

proc best_tap {root x y target delay reach dbu} {
  foreach limit [list $reach [expr {2 * $reach}] [expr {8 * $reach}]] {
    set best ""
    set best_error 1e12
    foreach candidate $::tap_candidates($root) {
      if {[lindex [nearest_load $candidate $x $y] 1] > $limit} {
        continue
      }
      set error [expr {abs([tap_arrival $candidate $x $y $delay $dbu] - $target)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 961 "No tap of $root reaches the macro at ($x, $y)."
}

array unset target
foreach inst_name [lsort [array names pins_of]] {
  set macro [get_cells $inst_name]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin name] ni $pins_of($inst_name)} {
      lappend inputs $pin
    }
  }
  set times {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set time [slow_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 962 "No clocked register drives $inst_name."
  }
  set target($inst_name) [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead}]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The first pass assumes the tap's delay. Later ones take the delay measured
# at the pass before, once the taps stand legally placed, and move the tap to
# another net or give it another size.
array unset tap
array unset chosen
set delay_guess 20.0
foreach inst_name [lsort [array names pins_of]] {
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins_of($inst_name) 0]]
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set pick  [best_tap $root_of($inst_name) $x $y $target($inst_name) $delay_guess $reach $dbu]
  set chosen($inst_name) $pick

  set buffer [odb::dbInst_create $block $tap_cell ${inst_name}_clock_tap]
  set output [odb::dbNet_create $block ${inst_name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $pick 0]
  [$buffer findITerm Y] connect $output
  foreach pin_name $pins_of($inst_name) {
    [$inst findITerm $pin_name] connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap($inst_name) $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 4} {incr round} {
  foreach inst_name [lsort [array names pins_of]] {
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm [lindex $pins_of($inst_name) 0]]
    set time  [slow_arrival [sta_pin $iterm]]
    if {abs($time - $target($inst_name)) <= 5.0} {
      continue
    }
    lassign [$tap($inst_name) getLocation] x y
    set delay [expr {$time - [tap_arrival $chosen($inst_name) $x $y 0.0 $dbu]}]
    set pick [best_tap $root_of($inst_name) $x $y $target($inst_name) $delay $reach $dbu]
    if {[lindex $pick 0] ne [lindex $chosen($inst_name) 0]} {
      set input [$tap($inst_name) findITerm A]
      $input disconnect
      $input connect [lindex $pick 0]
      set chosen($inst_name) $pick
      continue
    }

    # Where no net comes nearer, the tap's size trims its delay.
    set size [lsearch $tap_sizes [[$tap($inst_name) getMaster] getName]]
    set size [expr {$time > $target($inst_name) ? $size + 1 : $size - 1}]
    if {$size >= 0 && $size < [llength $tap_sizes]} {
      $tap($inst_name) swapMaster [[ord::get_db] findMaster [lindex $tap_sizes $size]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Keep and report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_macro_taps.rpt w]
puts $report [format "%-32s %-32s %8s %8s %8s %8s" macro "tap net" "at net" target pin error]
foreach inst_name [lsort [array names pins_of]] {
  set_dont_touch [get_cells [$tap($inst_name) getName]]
  set_dont_touch [get_nets ${inst_name}_clock]
  set iterm [[$block findInst $inst_name] findITerm [lindex $pins_of($inst_name) 0]]
  set time  [slow_arrival [sta_pin $iterm]]
  set line  [format "%-32s %-32s %8.1f %8.1f %8.1f %8.1f" $inst_name \
    [[lindex $chosen($inst_name) 0] getName] [lindex [nearest_load $chosen($inst_name) {*}[$tap($inst_name) getLocation]] 0] \
    $target($inst_name) $time [expr {$time - $target($inst_name)}]]
  puts $report $line
  puts $line
}
close $report
