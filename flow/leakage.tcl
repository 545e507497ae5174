# ==============================================================================
# leakage.tcl                   threshold voltage recovery on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl

set_thread_count $::env(NUM_CORES)

set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_margin  $::env(LEAKAGE_HOLD_MARGIN)
set port_guard   $::env(LEAKAGE_PORT_GUARD)
set test_break   [expr {[info exists ::env(LEAKAGE_TEST_BREAK)] && $::env(LEAKAGE_TEST_BREAK) eq "1"}]

# ------------------------------------------------------------------------------
# Design, parasitics and both modes
# ------------------------------------------------------------------------------

# The first set_mode empties the mode that holds the corners, so the
# functional mode is named before its constraints are read. Each mode reads
# the parasitics again after its constraints, as flow/eco.tcl does.
read_db $::env(LEAKAGE_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_mode func
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(LEAKAGE_SPEF)
  }
  if {$pass eq "tree"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_CONSTRAINTS)
  }
}

# Scan shift in two scenes of its own, on the corners' libraries
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner shift_$corner $::env(LEAKAGE_SPEF)
  }
  if {$pass eq "tree"} {
    read_sdc -mode shift $::env(LEAKAGE_SHIFT_CONSTRAINTS)
  }
}
set_mode func

# ------------------------------------------------------------------------------
# Skew trim
# ------------------------------------------------------------------------------

# The clock is trimmed first, on the extracted wires, and the recovery then
# starts from the trimmed layout's slack.
source $::env(FLOW_SCRIPTS)/skew_trim.tcl

set setup_scenes $::env(CORNERS)
set hold_scenes  [concat $::env(CORNERS) [lmap corner $::env(CORNERS) {string cat shift_ $corner}]]

set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]

# ------------------------------------------------------------------------------
# Slack and electrical figures
# ------------------------------------------------------------------------------

proc worst_slack {side scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1171 "Leakage: no timed path of $side delay in scene $scene."
  }
  return $worst
}

# Worst setup slack of the input paths, and of the output paths without
# their clock reconvergence credit
proc port_slack {side} {
  set worst 1e9
  if {$side eq "inputs"} {
    set ends [find_timing_paths -path_delay max -scenes $::setup_scenes -from $::data_inputs \
                -group_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay max -scenes $::setup_scenes -to [all_outputs] \
                -group_path_count 1000000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {$side eq "outputs"} {
      set slack [expr {$slack - [sta::time_sta_ui [$end crpr]]}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  if {![llength $ends]} {
    utl::error FLW 1176 "Leakage: no timed path of the $side."
  }
  return $worst
}

proc slack_figures {} {
  set figures {}
  foreach scene $::hold_scenes {
    dict set figures setup,$scene [worst_slack max $scene]
  }
  dict set figures setup,inputs  [port_slack inputs]
  dict set figures setup,outputs [port_slack outputs]
  foreach scene $::hold_scenes {
    dict set figures hold,$scene [worst_slack min $scene]
  }
  dict set figures slew        [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

timing_summary 6_leakage_before
set before [slack_figures]

# ------------------------------------------------------------------------------
# Leakage at the typical corner
# ------------------------------------------------------------------------------

# Each cell counts with its leakage_power groups that have no when
# condition, the state-independent value of the typical library. The timer
# holds only the slow and fast libraries.
proc liberty_leakage {files} {
  set leakage {}
  foreach file $files {
    set channel [open $file r]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel

    if {![regexp {leakage_power_unit\s*:\s*"?1?([munpf])W"?} $text -> prefix]} {
      utl::error FLW 1172 "Leakage: no leakage_power_unit in $file."
    }
    set scale [dict get {m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15} $prefix]

    set cells [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set groups [regexp -all -indices -inline {leakage_power\s*\(\s*\)\s*\{[^\}]*\}} $text]
    set index 0
    foreach {cell_span name_span} $cells {
      set name [string range $text {*}$name_span]
      set start [lindex $cell_span 0]
      set next_index [expr {$index + 2}]
      set end [expr {$next_index < [llength $cells] ? [lindex $cells $next_index 0] : [string length $text]}]
      set sum 0.0
      foreach span $groups {
        if {[lindex $span 0] > $start && [lindex $span 0] < $end} {
          set group [string range $text {*}$span]
          if {![regexp {\ywhen\s*:} $group] && [regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value]} {
            set sum [expr {$sum + $value * $scale}]
          }
        }
      }
      dict set leakage $name $sum
      set index $next_index
    }
  }
  return $leakage
}

set typical_leakage [liberty_leakage $::env(TC_NLDM_LIB_FILES)]

# Leakage sum and the count of cells of each flavour
proc design_leakage {} {
  set sum 0.0
  set counts {SL 0 L 0 R 0}
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::typical_leakage $master]} {
      set sum [expr {$sum + [dict get $::typical_leakage $master]}]
      if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
      }
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master] && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
      incr missing
    }
  }
  if {$missing} {
    utl::error FLW 1173 "Leakage: $missing cells have no typical library view."
  }
  return [list $sum $counts]
}

lassign [design_leakage] leakage_before flavours_before

# ------------------------------------------------------------------------------
# Candidate cells
# ------------------------------------------------------------------------------

# Flavours from fast to slow: SLVT, LVT, RVT
set flavours {SL L R}
set block [ord::get_db_block]
set db    [ord::get_db]

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [$master getName] -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Same size, pins and routing obstructions, so that the wires and the
# extracted parasitics stay valid. Only the implant layers may differ.
proc shapes_of {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

array unset ::same_footprint
proc same_footprint {master other} {
  set key "[$master getName] [$other getName]"
  if {![info exists ::same_footprint($key)]} {
    set ::same_footprint($key) [expr {[$master getWidth] == [$other getWidth]
      && [$master getHeight] == [$other getHeight]
      && [shapes_of $master] eq [shapes_of $other]}]
  }
  return $::same_footprint($key)
}

# Clock nets: those that the tree marked, and every pin that the timer
# finds in a clock network
array unset clock_net
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_net([$net getName]) 1
  }
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {($net ne "NULL" && [info exists ::clock_net([$net getName])]) || [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

# Port budgets are timed against a register that the constraints pick near
# the mean clock arrival, and each timer run picks anew. On the portrait
# layout of release 1.6, sign-off's pick put the worst input path 2.3 ps
# below this stage's timing, and the pick of the flow's final report 3.4 ps.
# An output path also gets a clock reconvergence credit that depends on the
# pick: another one took 34 ps of it from an output path of the landscape
# layout. Port paths are therefore held to the margin plus a guard, output
# paths without their credit, and a cell before an output is judged against
# the largest credit.
proc cone_cells {cells} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set found $inst 1
    }
  }
  return $found
}
set input_cell  [cone_cells [get_fanout -from $data_inputs -flat -only_cells]]
set output_cell [cone_cells [get_fanin -to [all_outputs] -flat -only_cells]]
set output_credit 0.0
foreach end [find_timing_paths -path_delay max -scenes $setup_scenes -to [all_outputs] \
               -group_path_count 1000000 -endpoint_path_count 1] {
  set output_credit [expr {max($output_credit, [sta::time_sta_ui [$end crpr]])}]
}
puts [format "Leakage: %d cells after inputs, %d before outputs, whose paths get up to %.1f ps of credit" \
  [dict size $input_cell] [dict size $output_cell] $output_credit]

# Synchronizer stages keep their flavour, since a slower flop resolves
# metastability more slowly and would lower the synchronizers' MTBF.
set candidates {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set flavour [flavour_of $master]
  if {$flavour eq "" || [lindex $flavour 1] eq "R"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set cell [$master getName]
  if {[string match TIE* $cell]} {
    set reason tie
  } elseif {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} $cell]} {
    set reason physical
  } elseif {[string match spare_* $name]} {
    set reason spare
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {[string match ICG* $cell] || [on_clock_network $inst]} {
    set reason clock
  } elseif {[is_register $master] && [regexp {(^|\.)u_\w+_sync\.(first_stage|q)\y} $name]} {
    set reason synchronizer
  } else {
    set reason ""
    lassign $flavour base current
    foreach slower [lrange $flavours [lsearch $flavours $current]+1 end] {
      set other [$db findMaster ${base}_$slower]
      if {$other eq "NULL"} {
        set reason "no ${slower}VT cell"
      } elseif {![same_footprint $master $other]} {
        set reason "footprint differs"
      }
    }
  }
  if {$reason ne ""} {
    dict incr excluded $reason
    continue
  }
  dict set candidates $inst [lindex $flavour 1]
}
set original $candidates

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

proc inst_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc slower_master {inst} {
  lassign [flavour_of [$inst getMaster]] base flavour
  set index [lsearch $::flavours $flavour]
  if {$index < 0 || $index == [llength $::flavours] - 1} {
    return ""
  }
  return [$::db findMaster ${base}_[lindex $::flavours $index+1]]
}

proc swap {inst master} {
  if {![replace_cell [sta::db_to_sta_inst $inst] [$master getName]]} {
    utl::error FLW 1174 "Leakage: [inst_name $inst] was not changed to [$master getName]."
  }
  dict set ::candidates $inst [lindex [flavour_of $master] 1]
}

# Worst setup slack of every path through a cell: at its outputs, and for a
# register also at its data inputs
proc cell_slack {inst} {
  set worst 1e9
  set register [is_register [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {!$register && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path with the delay that each adds, in path order
proc path_cells {end} {
  set cells {}
  set first {}
  set last {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set arrival [get_property $point arrival]
    if {![dict exists $first $inst]} {
      dict set first $inst $arrival
      lappend cells $inst
    }
    dict set last $inst $arrival
  }
  return [lmap inst $cells {list $inst [expr {[dict get $last $inst] - [dict get $first $inst]}]}]
}

# Ends under their floor, each with its worst path and its slack, which for
# an output path leaves out the reconvergence credit. The floor is the
# margin, plus the guard on port paths, or the slack before the stage where
# that was lower.
proc failing_ends {} {
  set port_floor [expr {$::setup_margin + $::port_guard}]
  set found {}
  foreach end [find_timing_paths -path_delay max -scenes $::setup_scenes -slack_max $::setup_margin \
                 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_output_delay] && ![get_property [get_property $end startpoint] is_port]} {
      lappend found [list setup $end [get_property $end slack] $::setup_margin]
    }
  }
  foreach end [find_timing_paths -path_delay max -scenes $::setup_scenes -from $::data_inputs \
                 -slack_max $port_floor -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list input $end [get_property $end slack] $port_floor]
  }
  foreach end [find_timing_paths -path_delay max -scenes $::setup_scenes -to [all_outputs] \
                 -slack_max [expr {$port_floor + $::output_credit}] \
                 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[get_property $end slack] - [sta::time_sta_ui [$end crpr]]}]
    lappend found [list output $end $slack $port_floor]
  }
  foreach end [find_timing_paths -path_delay min -scenes $::hold_scenes -slack_max $::hold_margin \
                 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list hold $end [get_property $end slack] $::hold_margin]
  }

  set ends {}
  foreach item $found {
    lassign $item kind end slack floor
    set key "$kind [get_full_name [get_property $end endpoint]]"
    if {[info exists ::initial_slack]} {
      if {[dict exists $::initial_slack $key]} {
        set floor [expr {min($floor, [dict get $::initial_slack $key])}]
      }
    } else {
      dict set ::start_slack $key $slack
    }
    if {$slack < $floor} {
      set side [expr {$kind eq "hold" ? "hold" : "setup"}]
      lappend ends [list $side $slack $floor [path_cells $end]]
    }
  }
  return $ends
}

set start_slack {}
failing_ends
set initial_slack $start_slack

# Cells that other cells of a path drive or share a net with, the clock
# nets of its registers included
proc neighbours {cells} {
  set found {}
  foreach cell $cells {
    foreach iterm [[lindex $cell 0] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        dict set found [$other getInst] 1
      }
    }
  }
  return [dict keys $found]
}

# Cells of the pool (a batch, or every moved cell) on a failing path go back
# to the master that the pool names. On a setup path the slowest cells go
# first, until their delay times the expected share of added delay covers
# the shortfall; on a hold path, or where the estimate falls short, every
# pool cell of the path goes back. Where no pool cell lies on the path, the
# pool cells on its nets go back, since a load or a clock pin of another
# flavour moves the path too. Cells that go back are not tried again.
set added_share 0.2

array unset by_name
foreach inst [$block getInsts] {
  set by_name([inst_name $inst]) $inst
}

proc revert {pool_name inst} {
  upvar #0 $pool_name pool
  swap $inst [dict get $pool $inst]
  dict unset pool $inst
  dict set ::rejected $inst 1
}

proc revert_failures {pool_name} {
  upvar #0 $pool_name pool
  set total 0
  while {1} {
    # Paths are read before any cell changes, since a change makes the
    # timer's path objects stale.
    set failing [failing_ends]

    set reverted 0
    foreach item $failing {
      lassign $item side slack floor cells
      set cells [lmap cell $cells {
        if {![dict exists $pool [lindex $cell 0]]} continue
        set cell
      }]
      if {![llength $cells]} {
        foreach inst [neighbours [lindex $item 3]] {
          if {[dict exists $pool $inst]} {
            revert $pool_name $inst
            incr reverted
          }
        }
        continue
      }
      if {$side eq "setup"} {
        set shortfall [expr {$floor - $slack}]
        set cells [lsort -real -decreasing -index 1 $cells]
      } else {
        set shortfall 1e9
      }
      set recovered 0.0
      foreach cell $cells {
        lassign $cell inst delay
        if {![dict exists $pool $inst]} {
          continue
        }
        revert $pool_name $inst
        incr reverted
        set recovered [expr {$recovered + $::added_share * $delay}]
        if {$recovered >= $shortfall} {
          break
        }
      }
    }

    # Pool cells on a net that now breaks a slew or capacitance limit go
    # back too.
    if {[sta::max_slew_violation_count] > [dict get $::before slew]
        || [sta::max_capacitance_violation_count] > [dict get $::before capacitance]} {
      with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
      foreach line [split $text \n] {
        if {![regexp {^(\S+)/\S+\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]
            || ![info exists ::by_name($name)]} {
          continue
        }
        foreach inst [neighbours [list [list $::by_name($name) 0]]] {
          if {[dict exists $pool $inst]} {
            revert $pool_name $inst
            incr reverted
          }
        }
      }
    }

    incr total $reverted
    if {!$reverted} {
      return $total
    }
  }
}

# Every moved cell, with the master one flavour faster
proc moved_cells {} {
  set pool {}
  dict for {inst flavour} $::original {
    if {[dict get $::candidates $inst] ne $flavour} {
      lassign [flavour_of [$inst getMaster]] base current
      set faster [lindex $::flavours [lsearch $::flavours $current]-1]
      dict set pool $inst [$::db findMaster ${base}_$faster]
    }
  }
  return $pool
}

# Batches by headroom: first the cells whose every path keeps the most
# slack above the margin, then closer ones, with the timer run again after
# each batch. A pass over both steps is repeated until it keeps no swap,
# and a cell that went back once is not tried again.
set headrooms {200 100 60 40 25 15 10 6 3 0}
set rejected {}
set pass 0
while {1} {
  incr pass
  set pass_swaps 0
  set pass_start [clock seconds]
  foreach {from to} {SL L L R} {
    foreach headroom $headrooms {
      set ranked {}
      dict for {inst flavour} $candidates {
        if {$flavour ne $from || [dict exists $rejected $inst]} {
          continue
        }
        set slack [cell_slack $inst]
        if {[dict exists $output_cell $inst]} {
          set slack [expr {$slack - $output_credit - $port_guard}]
        } elseif {[dict exists $input_cell $inst]} {
          set slack [expr {$slack - $port_guard}]
        }
        if {$slack >= $setup_margin + $headroom} {
          lappend ranked [list $inst $slack [inst_name $inst]]
        }
      }
      set ranked [lsort -real -decreasing -index 1 [lsort -dictionary -index 2 $ranked]]

      set batch {}
      foreach item $ranked {
        set inst [lindex $item 0]
        dict set batch $inst [$inst getMaster]
        swap $inst [slower_master $inst]
      }
      set tried [dict size $batch]
      set reverted [revert_failures batch]
      set kept [dict size $batch]
      incr pass_swaps $kept
      puts [format "Leakage: pass %d %2s to %-2s headroom %3d ps: %5d tried, %5d reverted, %5d kept" \
        $pass $from $to $headroom $tried $reverted $kept]
    }
  }
  puts [format "Leakage: pass %d kept %d swaps in %d s" $pass $pass_swaps [expr {[clock seconds] - $pass_start}]]
  if {!$pass_swaps} {
    break
  }
}

# A cell that went back changes the loads of its neighbours, which a batch
# can leave under its floor with no batch cell to blame. Moved cells on such
# paths go back one flavour at a time until none is left under its floor.
set restored 0
while {1} {
  set pool [moved_cells]
  set count [revert_failures pool]
  if {!$count} {
    break
  }
  incr restored $count
}
puts "Leakage: $restored cells went back one flavour after the passes"

# ------------------------------------------------------------------------------
# Test of the end check
# ------------------------------------------------------------------------------

# LEAKAGE_TEST_BREAK=1 moves every cell of the worst setup path to RVT,
# whatever its slack, so that the end check must fail.
if {$test_break} {
  set end [lindex [find_timing_paths -path_delay max -scenes [lindex $setup_scenes 0] \
                    -group_path_count 1 -sort_by_slack] 0]
  foreach cell [path_cells $end] {
    set inst [lindex $cell 0]
    while {[set master [slower_master $inst]] ne "" && $master ne "NULL"} {
      puts "Leakage test: [inst_name $inst] [[$inst getMaster] getName] to [$master getName]"
      swap $inst $master
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set after [slack_figures]
lassign [design_leakage] leakage_after flavours_after
timing_summary 6_leakage_after

set swaps {}
dict for {inst flavour} $original {
  set now [dict get $candidates $inst]
  if {$now ne $flavour} {
    set kind [expr {[is_register [$inst getMaster]] ? "registers" : "logic"}]
    dict incr swaps "$flavour to $now $kind"
  }
}

set lines {}
lappend lines "Cells moved to a slower flavour"
foreach pair {{SL L} {SL R} {L R}} {
  foreach kind {logic registers} {
    set key "[join $pair { to }] $kind"
    lappend lines [format "  %-20s %6d" $key [expr {[dict exists $swaps $key] ? [dict get $swaps $key] : 0}]]
  }
}
lappend lines "SLVT and LVT cells left as they were"
dict for {reason count} $excluded {
  lappend lines [format "  %-20s %6d" $reason $count]
}
lappend lines [format "%-22s %9s %9s" "Cells by flavour" before after]
foreach flavour $flavours {
  lappend lines [format "  %-20s %9d %9d" ${flavour}VT \
    [dict get $flavours_before $flavour] [dict get $flavours_after $flavour]]
}
lappend lines "Standard cell leakage at the typical corner (typical libraries)"
lappend lines [format "  before %8.4f mW  after %8.4f mW  change %+6.1f%%" \
  [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}] \
  [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}]]
lappend lines "Worst slack in ps (outputs without reconvergence credit)"
lappend lines [format "%-6s %-6s %-7s %9s %9s %9s" check mode corner before after floor]

set failures {}
foreach key [dict keys $before] {
  if {$key in {slew capacitance}} {
    continue
  }
  lassign [split $key ,] side scene
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  set corner [string map {shift_ {}} $scene]

  set margin [expr {$side eq "setup" ? $setup_margin : $hold_margin}]
  if {$scene in {inputs outputs}} {
    set margin [expr {$setup_margin + $port_guard}]
  }
  set floor [expr {min($margin, [dict get $before $key])}]
  set now [dict get $after $key]
  lappend lines [format "%-6s %-6s %-7s %9.1f %9.1f %9.1f" $side $mode $corner \
    [dict get $before $key] $now $floor]
  if {$now < $floor} {
    lappend failures [format "%s slack %.1f ps in %s at %s is under %.1f ps" $side $now $mode $corner $floor]
  }
}
foreach key {slew capacitance} {
  lappend lines [format "%-21s %9d %9d" "$key limits" [dict get $before $key] [dict get $after $key]]
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "[dict get $after $key] pins break a $key limit, against [dict get $before $key] before"
  }
}

set report [open $::env(REPORTS_DIR)/6_leakage.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

# ------------------------------------------------------------------------------
# End check and results
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "Leakage: $failure"
  }
  utl::error FLW 1175 "Leakage: the end check failed ([llength $failures] figures), no database written."
}

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -mode func $::env(RESULTS_DIR)/6_1_fill.sdc
