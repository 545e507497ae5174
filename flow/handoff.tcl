# ==============================================================================
# handoff.tcl                   abstract, netlist, timing views and SDC
# ==============================================================================

set design $::env(HANDOFF_DESIGN)
set out    $::env(HANDOFF_OUT)
set step   $::env(HANDOFF_STEP)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$step eq "abstract"} {
  set m7   [[[ord::get_db] getTech] findLayer M7]
  set die  [$block getDieArea]

  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend strips [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $strips] == 0} {
    utl::error FLW 940 "The database holds no M7 routing blockages."
  }
  set strips [lsort -integer -index 0 $strips]

  # The chip top may route M7 only on the reserved strips, so every other M7
  # area is obstructed over the full height, the block's own wires and straps
  # among it. Whole-layer blockage of M7 would close the strips as well.
  set zones {}
  set x [$die xMin]
  foreach strip $strips {
    lassign $strip x0 x1
    if {$x0 > $x} {
      lappend zones [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend zones [list $x [$die xMax]]
  }

  set m7_obs [list "    LAYER M7 ;"]
  foreach zone $zones {
    lassign $zone x0 x1
    lappend m7_obs [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($x0 - [$die xMin]) / $dbu}] 0.0 \
      [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }

  set abstract $out/$design.stock.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Replace the M7 part of the obstructions
  set input  [open $abstract r]
  set output [open $out/$design.lef w]
  set section ""
  set replaced 0
  while {[gets $input line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$section ne "" && [lindex $words 0] eq "LAYER"} {
      set section [expr {[lindex $words 1] eq "M7" ? "m7" : "obs"}]
      if {$section eq "m7"} {
        puts $output [join $m7_obs "\n"]
        incr replaced
        continue
      }
    } elseif {$section eq "m7" && [lindex $words 0] eq "END"} {
      set section ""
    } elseif {$section eq "m7"} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $abstract

  if {$replaced != 1} {
    utl::error FLW 941 "The abstract has $replaced M7 obstruction groups, expected one."
  }
  puts "Hand-off LEF: [llength $strips] reserved M7 strips open, [llength $zones] M7 areas obstructed"

  # Fill, decap and tap cells have no signal pin and stay out of the netlist
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out/$design.v
}

# ------------------------------------------------------------------------------
# Timing view and parasitics of one corner
# ------------------------------------------------------------------------------

# The views take an SDC without set_driving_cell, because the model would
# count the port driver into every arc. Each corner has its own session, so
# that no view takes another corner's clock-to-output.
if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  # The parasitics are those of the final report and of sign-off, one
  # extraction for every corner.
  file copy -force $::env(HANDOFF_SPEF) $out/$design.$corner.spef
  read_spef $out/$design.$corner.spef

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/$design.$corner.lib
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

# ------------------------------------------------------------------------------
# Constraints of one mode and grade
# ------------------------------------------------------------------------------

if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $::env(HANDOFF_SDC_OUT)
}
