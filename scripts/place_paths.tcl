# ==============================================================================
# place_paths.tcl               worst setup paths of a placement, cell by cell
# ==============================================================================

foreach name {PLACE_PATHS_DATABASE PLACE_PATHS_REPORT PLACE_PATHS_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set."
  }
}
set database $::env(PLACE_PATHS_DATABASE)
if {![file readable $database] || [file size $database] == 0} {
  utl::error FLW 971 "Database $database is missing or empty."
}

# Placement parasitics and ideal clocks, as the placement's own repair saw them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 0
foreach pass {tree timing} {
  estimate_parasitics -placement
  if {$pass eq "tree"} {
    read_sdc $::env(FLOW_CONSTRAINTS)
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(PLACE_PATHS_REPORT) w]
proc emit {text} {
  global out
  puts $out $text
  puts $text
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

emit "database $database"
emit "constraints $::env(FLOW_CONSTRAINTS), placement parasitics, ideal clocks"
emit [format "die %.1f by %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# PLACE_PATHS_TO (a pin pattern) limits the paths to those endpoints
set ends {}
if {[info exists ::env(PLACE_PATHS_TO)] && $::env(PLACE_PATHS_TO) ne ""} {
  set ends [get_pins -quiet $::env(PLACE_PATHS_TO)]
  if {[llength $ends] == 0} {
    utl::error FLW 972 "No pin matches $::env(PLACE_PATHS_TO)."
  }
  set ends [list -to $ends]
}
set paths [find_timing_paths {*}$ends -path_delay max -scenes slow \
             -group_path_count $::env(PLACE_PATHS_COUNT) -endpoint_path_count 1]
if {[llength $paths] == 0} {
  utl::error FLW 972 "No setup path at the slow corner in $database."
}

# One list per path group comes back, so the worst of all groups are picked
set ranked {}
foreach path $paths {
  lappend ranked [list [get_property $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(PLACE_PATHS_COUNT) - 1}]] {
  lappend paths [lindex $entry 1]
}

set index 0
set summary {}
foreach path $paths {
  incr index
  set slack [get_property $path slack]
  emit ""
  emit [format "path %d  slack %.1f ps  %s -> %s" $index $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  emit [format "  %-62s %-22s %6s %6s %7s %8s %8s %7s" pin master cell wire fanout "x um" "y um" "step um"]

  set previous_arrival ""
  set previous_inst ""
  set previous_xy ""
  set cell_total 0.0
  set wire_total 0.0
  set length 0.0
  set hold_cells 0
  set hold_delay 0.0
  set xs {}
  set ys {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set master port
    set fanout ""
    set xy ""
    set inst_name ""
    if {![$pin is_top_level_port]} {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set master [[$inst getMaster] getName]
      set xy [centre $inst]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set fanout 0
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal]} {
            incr fanout
          }
        }
        incr fanout [llength [[$iterm getNet] getBTerms]]
      }
    }
    set cell ""
    set wire ""
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$inst_name ne "" && $inst_name eq $previous_inst} {
        set cell $step
        set cell_total [expr {$cell_total + $step}]
        if {[string match HB* $master]} {
          incr hold_cells
          set hold_delay [expr {$hold_delay + $step}]
        }
      } else {
        set wire $step
        set wire_total [expr {$wire_total + $step}]
      }
    }
    set distance ""
    if {$xy ne "" && $previous_xy ne "" && $inst_name ne $previous_inst} {
      set distance [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      set length [expr {$length + $distance}]
    }
    if {$xy ne ""} {
      lappend xs [lindex $xy 0]
      lappend ys [lindex $xy 1]
    }
    emit [format "  %-62s %-22s %6s %6s %7s %8s %8s %7s" [string range $name end-61 end] \
      [regsub {_ASAP7_75t_} $master {_}] \
      [expr {$cell eq "" ? "" : [format %.1f $cell]}] [expr {$wire eq "" ? "" : [format %.1f $wire]}] \
      $fanout [expr {$xy eq "" ? "" : [format %.1f [lindex $xy 0]]}] \
      [expr {$xy eq "" ? "" : [format %.1f [lindex $xy 1]]}] \
      [expr {$distance eq "" ? "" : [format %.1f $distance]}]]
    set previous_arrival $arrival
    if {$inst_name ne ""} {
      set previous_inst $inst_name
      set previous_xy $xy
    }
  }
  set span_x [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0}]
  set span_y [expr {[llength $ys] ? [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
  emit [format "  cells %.1f ps, wires %.1f ps, hold cells %d (%.1f ps), cell to cell %.1f um, span %.1f by %.1f um" \
    $cell_total $wire_total $hold_cells $hold_delay $length $span_x $span_y]
  lappend summary [list $index $slack $cell_total $wire_total $hold_cells $hold_delay $length $span_x $span_y \
    [get_full_name [get_property $path endpoint]]]
}

emit ""
emit "summary of the worst $::env(PLACE_PATHS_COUNT) paths"
emit [format "%4s %8s %8s %8s %5s %8s %9s %12s  %s" path slack cells wires HB "HB ps" "length um" "span um" endpoint]
foreach row $summary {
  lassign $row index slack cells wires count delay length span_x span_y endpoint
  emit [format "%4d %8.1f %8.1f %8.1f %5d %8.1f %9.1f %5.1fx%-6.1f  %s" $index $slack $cells $wires \
    $count $delay $length $span_x $span_y $endpoint]
}
close $out
