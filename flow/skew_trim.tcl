# ==============================================================================
# skew_trim.tcl                 clock skew trimmed by threshold voltage
# ==============================================================================

# The tree builder balances the branches up to the clock gates, and each gate
# domain's own leaf stage then lands within about 15 ps either side of the
# mean. The earliest and latest register groups are evened out here by
# moving a cell on their clock path to a slower or faster threshold voltage.
# A swap keeps the cell's size and pins, so it needs no placement change.

namespace eval skew_trim {
  variable flavours {_SL _L _R}
  variable sinks_of
  variable path_of

  # Register clock pins of clk, without macros and clock gates
  proc registers {} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      lappend pins $pin
    }
    return $pins
  }

  proc arrival {pin} {
    get_property $pin arrival_max_rise
  }

  # Clock cells above a register, nearest first, up to the root gates
  proc clock_path {pin} {
    set cells {}
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        lappend cells $driver
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^BUF} $master]} {
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    return $cells
  }

  # The same cell in another flavour, or empty where the kit has none
  proc variant {inst step} {
    variable flavours
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $name -> stem flavour]} {
      return ""
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
      return ""
    }
    set master [[ord::get_db] findMaster $stem[lindex $flavours $index]]
    return [expr {$master eq "NULL" ? "" : $master}]
  }

  # Worst slack of one side at one corner
  proc worst {side scene} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  proc worst_hold {scenes} {
    set worst ""
    foreach scene $scenes {
      set slack [worst min $scene]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }

  proc spread {pins} {
    set times [lsort -real [lmap pin $pins {arrival $pin}]]
    list [lindex $times 0] [lindex $times end]
  }
}

# ------------------------------------------------------------------------------
# Clock paths and the registers below each clock cell
# ------------------------------------------------------------------------------

set skew_trim::pins [skew_trim::registers]
array unset skew_trim::sinks_of
array unset skew_trim::path_of
foreach pin $skew_trim::pins {
  set cells [skew_trim::clock_path $pin]
  set skew_trim::path_of($pin) $cells
  foreach cell $cells {
    lappend skew_trim::sinks_of([$cell getName]) $pin
  }
}

# Cells above a macro clock pin keep their flavour, so that the macros' lead
# over their drivers stays as the taps set it. With CLOCK_TRIM_ABOVE_MACROS
# the cells that also feed registers may move, which shifts a whole gate
# domain and its macros together. The builder balances the decoders' root
# gates by buffers above them that also feed the decoders' macros, so their
# domains could not move otherwise.
array unset skew_trim::above_macro
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        break
      }
      set skew_trim::above_macro([$driver getName]) 1
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
  }
}

lassign [skew_trim::spread $skew_trim::pins] first last
set start_skew [expr {$last - $first}]

# A swap may not take setup at the slow corner under the floor, nor hold at
# the fast corner under the leakage stage's hold margin, unless the slack
# stood lower before the trim.
# Hold is judged in every scene that the session holds: both corners, and
# the shift mode's where it is loaded.
set slow_scene  [lindex $::env(CORNERS) 0]
set hold_scenes [lmap scene [sta::scenes] {$scene name}]
set setup_floor [expr {min([skew_trim::worst max $slow_scene], $::env(CLOCK_TRIM_SETUP_FLOOR))}]
set hold_floor  [expr {min([skew_trim::worst_hold $hold_scenes], $::env(LEAKAGE_HOLD_MARGIN))}]
puts [format "Skew trim: %d registers, skew %.1f ps, target %s ps" \
  [llength $skew_trim::pins] $start_skew $::env(CLOCK_TRIM_SKEW)]

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# Each move takes the earliest or the latest register, alternately, and
# swaps the lowest cell on its clock path whose registers all lie clear of
# the other end. A move is kept only if the skew falls.
set moves 0
set idle 0
set tried 0
array unset refused
set side early
while {$tried < $::env(CLOCK_TRIM_MOVES)} {
  lassign [skew_trim::spread $skew_trim::pins] first last
  set skew [expr {$last - $first}]
  if {$skew <= $::env(CLOCK_TRIM_SKEW)} {
    break
  }
  set ordered [lsort -real -index 1 [lmap pin $skew_trim::pins {list $pin [skew_trim::arrival $pin]}]]
  if {$side eq "early"} {
    set step 1
  } else {
    set step -1
    set ordered [lreverse $ordered]
  }

  # First register of that end whose path still has a cell to try
  set pick ""
  foreach item [lrange $ordered 0 199] {
    foreach cell $skew_trim::path_of([lindex $item 0]) {
      set key [$cell getName]/$step
      if {[info exists refused($key)] || ([info exists skew_trim::above_macro([$cell getName])]
                                          && !$::env(CLOCK_TRIM_ABOVE_MACROS))} {
        continue
      }
      set master [skew_trim::variant $cell $step]
      if {$master eq ""} {
        set refused($key) 1
        continue
      }
      lassign [skew_trim::spread $skew_trim::sinks_of([$cell getName])] low high
      if {($step > 0 && $high > $last - 3.0) || ($step < 0 && $low < $first + 3.0)} {
        set refused($key) 1
        continue
      }
      set pick [list $cell $master]
      break
    }
    if {$pick ne ""} {
      break
    }
  }
  set side [expr {$side eq "early" ? "late" : "early"}]
  if {$pick eq ""} {
    if {[incr idle] >= 2} {
      break
    }
    continue
  }
  set idle 0
  incr tried

  lassign $pick cell master
  set old [$cell getMaster]
  replace_cell [$cell getName] [$master getName]
  lassign [skew_trim::spread $skew_trim::pins] new_first new_last
  if {$new_last - $new_first < $skew - 0.05
      && [skew_trim::worst max $slow_scene] >= $setup_floor
      && [skew_trim::worst_hold $hold_scenes] >= $hold_floor} {
    incr moves
  } else {
    replace_cell [$cell getName] [$old getName]
    set refused([$cell getName]/$step) 1
  }
}

lassign [skew_trim::spread $skew_trim::pins] first last
puts [format "Skew trim: %d cells swapped in %d tries, skew %.1f ps to %.1f ps" \
  $moves $tried $start_skew [expr {$last - $first}]]
