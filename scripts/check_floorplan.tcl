# ==============================================================================
# check_floorplan.tcl           placed design against the floorplan targets
# ==============================================================================

# Environment: CHECK_DEF (placed DEF), CHECK_NETLIST (synthesized netlist),
# CHECK_CONFIG (flow settings), FLOW_HOME.

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

# A section passes only if it added no failure since it began.
proc begin {} {
  global failures section_start
  set section_start [llength $failures]
}

proc pass {message} {
  global failures section_start
  if {[llength $failures] == $section_start} {
    puts "pass  $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

proc read_settings {file} {
  set settings [dict create]
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text \n] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    error "setting $name is missing from $::env(CHECK_CONFIG)"
  }
  return [dict get $settings $name]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc check_utilization {} {
  global block db dbu env
  set target [expr {100.0 * [setting OUTLINE_UTILIZATION]}]
  set most   [expr {100.0 * [setting OUTLINE_UTILIZATION_MAX]}]

  # Cells of the synthesized netlist, read by a second session of the tool
  set env(CHECK_NETLIST_AREA) [$block getName]
  set output [exec openroad -exit -no_init -no_splash [info script] 2>@1]
  unset env(CHECK_NETLIST_AREA)
  if {![regexp {netlist cells (\d+) area ([0-9.]+)} $output -> cells cell_area] || $cells == 0} {
    error "no standard cells read from $::env(CHECK_NETLIST)"
  }

  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }

  set core [$block getCoreArea]
  set core_width  [microns [$core dx]]
  set core_height [microns [$core dy]]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set figures [format "%.2f%% (%d cells, %.0f um2 cells, %.0f um2 macros, core %.2f x %.2f um)" \
    $utilization $cells $cell_area $macro_area $core_width $core_height]
  begin
  if {$utilization < $target - 1.0 || $utilization > $most} {
    fail [format "starting utilization %s is outside %.0f%% to %.1f%%" $figures [expr {$target - 1.0}] $most]
  } else {
    pass "starting utilization $figures"
  }

  begin
  set aspect [setting OUTLINE_ASPECT]
  set ratio [expr {$core_width / $core_height}]
  if {abs($ratio / $aspect - 1.0) > 0.02} {
    fail [format "core width to height %.3f is not %s" $ratio $aspect]
  } else {
    pass [format "core width to height %.3f" $ratio]
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc check_macros {} {
  begin
  global block db dbu
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set grid [[$db getTech] getManufacturingGrid]
  set halo_pins [expr {round([setting MACRO_HALO_PINS] * $dbu)}]
  set halo_edge [expr {round([setting MACRO_HALO_EDGE] * $dbu)}]
  set pattern {u_lane([01])\W+u_(enc|dec)_(hist|dict)\W+u_(bank_lo|bank_hi|ram)$}

  array set macro {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain [$inst getName]]
    if {![regexp $pattern $name -> lane direction kind part]} {
      fail "macro $name is not a history bank or dictionary"
      continue
    }
    set macro($lane,$direction,$kind,$part) $inst
  }
  if {[array size macro] != 12} {
    fail "[array size macro] of the 12 macros found"
    return
  }

  # Each macro alone
  set boxes {}
  foreach key [lsort [array names macro]] {
    set inst $macro($key)
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lassign [split $key ,] lane direction kind part
    set expected [expr {$kind eq "hist" ? "fakeregfile_64x64" : "fakeram_256x128"}]
    if {[[$inst getMaster] getName] ne $expected} {
      fail "$name is [[$inst getMaster] getName], not $expected"
    }
    if {$orient ni {R0 MY}} {
      fail "$name has orientation $orient, not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        fail "$name overlaps another macro"
      }
    }
    lappend boxes $box

    # Keep-out
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "$name has no keep-out"
    } else {
      if {min([$halo xMin], [$halo xMax]) < $halo_pins} {
        fail "$name keep-out beside it is under [setting MACRO_HALO_PINS] um"
      }
      if {min([$halo yMin], [$halo yMax]) < $halo_edge} {
        fail "$name keep-out above and below is under [setting MACRO_HALO_EDGE] um"
      }
    }
  }

  # Rows and cells stay out of the keep-outs
  foreach key [array names macro] {
    set inst $macro($key)
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
        fail "row [$row getName] enters the keep-out of [plain [$inst getName]]"
        break
      }
    }
    # Global placement is not legal yet, so a cell counts by its centre.
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set area [$cell getBBox]
      set x [expr {([$area xMin] + [$area xMax]) / 2}]
      set y [expr {([$area yMin] + [$area yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        fail "cell [plain [$cell getName]] stands in the keep-out of [plain [$inst getName]]"
        break
      }
    }
  }

  # Columns: each direction has its history stack on one side and its
  # dictionary on the other, pins turned inward, at mid-height.
  set column_centre {}
  foreach lane {0 1} {
    foreach direction {enc dec} {
      set low  $macro($lane,$direction,hist,bank_lo)
      set high $macro($lane,$direction,hist,bank_hi)
      set dict $macro($lane,$direction,dict,ram)
      set label "lane $lane $direction"
      set low_box  [$low getBBox]
      set high_box [$high getBBox]
      set dict_box [$dict getBBox]
      if {[$low_box xMin] != [$high_box xMin] || [$low getOrient] ne [$high getOrient]} {
        fail "$label history banks are not stacked in one column"
      }
      set stack_gap [expr {abs(max([$low_box yMin], [$high_box yMin]) \
        - min([$low_box yMax], [$high_box yMax]))}]
      if {$stack_gap > 0.1 * $dbu} {
        fail "$label history banks are [microns $stack_gap] um apart"
      }
      if {[$dict_box xMin] > [$low_box xMax]} {
        set west $low
        set east $dict
      } elseif {[$low_box xMin] > [$dict_box xMax]} {
        set west $dict
        set east $low
      } else {
        fail "$label history and dictionary overlap in x"
        continue
      }
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "$label macro pins do not face the column"
      }
      set column_x0 [[$west getBBox] xMax]
      set column_x1 [[$east getBBox] xMin]
      foreach key [array names macro] {
        set box [$macro($key) getBBox]
        if {[$box xMin] < $column_x1 && $column_x0 < [$box xMax]} {
          fail "$label column holds macro [plain [$macro($key) getName]]"
        }
      }
      set centre [expr {($column_x0 + $column_x1) / 2.0}]
      dict set column_centre $lane $direction $centre
      if {($lane == 0) != ($centre < $middle_x)} {
        fail "$label column is not in the [expr {$lane ? "east" : "west"} ] half"
      }
      foreach inst [list $dict $low] {
        set box [$inst getBBox]
        set height [expr {$inst eq $dict ? [$box getDY] : [$high_box yMax] - [$low_box yMin]}]
        set bottom [expr {$inst eq $dict ? [$box yMin] : [$low_box yMin]}]
        set offset [expr {$bottom + $height / 2.0 - $middle_y}]
        if {abs($offset) > 1.5 * $dbu} {
          fail "[plain [$inst getName]] is [microns $offset] um off mid-height"
        }
      }
    }
  }
  if {[dict size $column_centre] == 2} {
    set order [list [dict get $column_centre 0 enc] [dict get $column_centre 0 dec] \
      [dict get $column_centre 1 dec] [dict get $column_centre 1 enc]]
    if {$order ne [lsort -real $order]} {
      fail "columns are not enc0, dec0, dec1, enc1 from west to east"
    }
  }

  # Lane 1 mirrors lane 0
  foreach key [array names macro] {
    lassign [split $key ,] lane direction kind part
    if {$lane != 0} {
      continue
    }
    set box0 [$macro($key) getBBox]
    set box1 [$macro(1,$direction,$kind,$part) getBBox]
    set mirror [expr {[$core xMin] + [$core xMax] - [$box0 xMax]}]
    if {abs([$box1 xMin] - $mirror) > 0.1 * $dbu || [$box1 yMin] != [$box0 yMin]} {
      fail "[plain [$macro(1,$direction,$kind,$part) getName]] does not mirror lane 0"
    }
  }
  pass "12 macros checked for orientation, grid, keep-outs, columns and mid-height"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {box} {
  global block
  set die [$block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc check_pins {} {
  begin
  global block db dbu
  set tech [$db getTech]
  set vertical   [$tech findLayer [setting PIN_LAYER_VERTICAL]]
  set horizontal [$tech findLayer [setting PIN_LAYER_HORIZONTAL]]
  if {[$vertical getDirection] ne "VERTICAL" || [$horizontal getDirection] ne "HORIZONTAL"} {
    fail "pin layers [$vertical getName] and [$horizontal getName] are not vertical and horizontal"
  }
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]

  set group_names {lnk_enc0 lnk_dec0 centre lnk_dec1 lnk_enc1 pix_enc0 pix_dec0 pix_dec1 pix_enc1 ring}
  foreach group $group_names {
    set along($group) {}
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      fail "port $name is not placed once"
      continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set edge [pin_edge $box]
    switch -glob $name {
      lnk_*  { set expected north; set group [string range $name 0 7] }
      pix_*  { set expected south; set group [string range $name 0 7] }
      clk    -
      rst_n  { set expected north; set group centre }
      ring_* -
      scan_* { set expected west;  set group ring }
      default {
        fail "port $name has no edge in the floorplan"
        continue
      }
    }
    if {$edge ne $expected} {
      fail "port $name is on the $edge edge, not $expected"
    }
    set layer [expr {$expected eq "west" ? $horizontal : $vertical}]
    if {[$box getTechLayer] ne $layer} {
      fail "port $name is on [[$box getTechLayer] getName], not [$layer getName]"
    }
    if {$expected eq "west"} {
      if {[string match ring_* $name]} {
        lappend along(ring) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    } else {
      lappend along($group) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    incr count
  }

  # Order of the groups along the north and south edges
  foreach {edge groups} {north {lnk_enc0 lnk_dec0 centre lnk_dec1 lnk_enc1} \
                         south {pix_enc0 pix_dec0 pix_dec1 pix_enc1}} {
    set previous ""
    foreach group $groups {
      if {[llength $along($group)] == 0} {
        fail "no $group pins on the $edge edge"
        continue
      }
      set low  [tcl::mathfunc::min {*}$along($group)]
      set high [tcl::mathfunc::max {*}$along($group)]
      if {$previous ne "" && $low <= $previous} {
        fail "$group pins are not east of the group before them on the $edge edge"
      }
      set previous $high
    }
  }
  foreach x $along(centre) {
    if {abs($x - $middle_x) > 5 * $dbu} {
      fail "clk or rst_n is [microns [expr {$x - $middle_x}]] um from the centre of the north edge"
    }
  }
  foreach y $along(ring) {
    if {$y < [$die yMin] + 2 * [$die dy] / 3} {
      fail "ring pin at [microns $y] um is not in the north-west third of the west edge"
      break
    }
  }
  pass "$count signal pins checked for edge, layer and order"
}

# ------------------------------------------------------------------------------
# M7 reservation and routing layers
# ------------------------------------------------------------------------------

proc check_layers {} {
  global block db dbu
  set tech [$db getTech]
  set m7 [$tech findLayer M7]
  set period [setting M7_RESERVE_PERIOD]
  set reserved [setting M7_RESERVE_TRACKS]
  begin
  if {abs(double($reserved) / $period - 1.0 / 3) > 0.01} {
    fail "M7 reservation of $reserved tracks in $period is not a third"
  }

  begin
  set die [$block getDieArea]
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend strips [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set strips [lsort -integer -index 0 $strips]
  set track_pitch [$m7 getPitchX]
  set expected [expr {int(([$die dx] / double($track_pitch) - $reserved) / $period)}]
  if {[llength $strips] < $expected} {
    fail "[llength $strips] M7 reservation strips, expected at least $expected"
  } else {
    set widths {}
    set steps {}
    set previous ""
    foreach strip $strips {
      lassign $strip x0 x1 y0 y1
      if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
        fail "M7 strip at [microns $x0] um does not span the die height"
        break
      }
      lappend widths [expr {$x1 - $x0}]
      if {$previous ne ""} {
        lappend steps [expr {$x0 - $previous}]
      }
      set previous $x0
    }
    set widths [lsort -unique $widths]
    set steps [lsort -unique $steps]
    if {[llength $widths] != 1 || [llength $steps] != 1} {
      fail "M7 strips are not evenly spaced (widths [llength $widths], steps [llength $steps])"
    } elseif {$widths != $reserved * $track_pitch || $steps != $period * $track_pitch} {
      fail "M7 strips of [microns $widths] um every [microns $steps] um hold not $reserved of $period tracks"
    } else {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m7} {
              continue
            }
            foreach strip $strips {
              lassign $strip x0 x1
              if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
                fail "[$net getName] wire on M7 at [microns [$box xMin]] um enters a reserved strip"
                break
              }
            }
          }
        }
      }
      set share [expr {100.0 * [llength $strips] * $widths / [$die dx]}]
      pass [format "%d M7 strips of %.3f um every %.3f um (%.1f%% of the width)" \
        [llength $strips] [microns $widths] [microns $steps] $share]
    }
  }

  begin
  set top [$tech findLayer M7]
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer [setting $name]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      fail "$name [setting $name] is no routing layer"
    } elseif {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
      fail "$name [setting $name] is above M7"
    }
  }
  pass "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follows a net through buffers and inverters to the cell or port behind it.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain [$bterm getName]]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return [list cell $inst]
  }
  return {none ""}
}

# True when the D input cone of a flop, within eight cells, starts at a flop
# of another clock domain or at an asynchronous reset port.
proc receives_crossing {inst domain_of} {
  upvar $domain_of domain
  set own $domain([$inst getName])
  set nets [list [[$inst findITerm D] getNet]]
  array set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [info exists seen($net)]} {
        continue
      }
      set seen($net) 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n ring_rst_n}} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[info exists domain([$driver getName])]} {
          if {$domain([$driver getName]) ne $own} {
            return 1
          }
        } elseif {![[$driver getMaster] isSequential]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# True when each of the flop's clock, data, scan enable and scan inputs is
# held by a spare tie-low cell
proc tied_spare {inst} {
  foreach pin {CLK D SE SI} {
    lassign [source_of [[$inst findITerm $pin] getNet]] kind source
    if {$kind ne "cell" || ![string match TIELO* [[$source getMaster] getName]]
        || ![string match spare_* [$source getName]]} {
      return 0
    }
  }
  return 1
}

proc check_chains {} {
  begin
  global block
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DH|DL)} $master]} {
      lappend plain_flops [plain [$inst getName]]
    }
  }
  if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flip-flops or latches are not scan cells, such as [lindex $plain_flops 0]"
  }

  # Unused spare flops, with the clock held by a spare tie cell, stay out of
  # the chains with every input tied low. A spare that a change has put on a
  # clock is checked as any other flop.
  set spares {}
  set functional {}
  foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind source
    if {![string match spare_* [$inst getName]] || $kind ne "cell"
        || ![string match TIELO* [[$source getMaster] getName]]} {
      lappend functional $inst
    } elseif {[tied_spare $inst]} {
      lappend spares $inst
    } else {
      fail "spare flop [plain [$inst getName]] has an input that no spare tie-low cell holds"
    }
  }
  set scan_flops $functional

  # Clock domain of every scan flop, by its clock port
  foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind source
    set domain([$inst getName]) [expr {$kind eq "port" ? $source : "none"}]
    if {$domain([$inst getName]) ni {clk ring_clk}} {
      fail "scan flop [plain [$inst getName]] is clocked from $kind $source"
      return
    }
  }

  # Each chain is traced back from its scan output to its scan input.
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" clk
  }
  lappend chains scan_ring_in scan_ring_out ring_clk
  array set member {}
  set lengths {}
  foreach {input output clock} $chains {
    set bterm [$block findBTerm $output]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan port [plain $output] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set reached ""
    while {[llength $flops] <= [llength $scan_flops]} {
      lassign [source_of $net] kind source
      if {$kind ne "cell" || ![string match SDF* [[$source getMaster] getName]]} {
        set reached [expr {$kind eq "port" ? $source : "$kind"}]
        break
      }
      lappend flops $source
      set net [[$source findITerm SI] getNet]
    }
    if {$reached ne [plain $input] || [llength $flops] == 0} {
      fail "scan output [plain $output] leads back to $reached, not to [plain $input] through scan flops"
      continue
    }
    foreach inst $flops {
      set name [$inst getName]
      if {$domain($name) ne $clock} {
        fail "chain to [plain $output] holds [plain $name] on $domain($name)"
        break
      }
      if {[info exists member($name)]} {
        fail "[plain $name] is in two chains"
        break
      }
      set member($name) $output
    }
    lappend lengths [llength $flops]

    # The last flop must not receive a crossing or an asynchronous reset.
    set last [lindex $flops 0]
    if {[receives_crossing $last domain]} {
      fail "chain to [plain $output] ends on [plain [$last getName]], which receives a crossing"
    }
  }
  set missing [expr {[llength $scan_flops] - [array size member]}]
  if {[llength $lengths] != 17 || $missing != 0} {
    fail "chains hold [array size member] of [llength $scan_flops] scan flops"
  } else {
    pass [format "17 chains hold %d scan flops, %d to %d a chain, and %d spare flops stand apart" \
      [array size member] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
      [llength $spares]]
  }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Netlist area (second session)
# ------------------------------------------------------------------------------

proc read_views {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
}

if {[info exists ::env(CHECK_NETLIST_AREA)]} {
  read_views
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_NETLIST_AREA)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts "netlist cells $cells area $area"
  exit 0
}

set status [catch {
  foreach name {CHECK_DEF CHECK_NETLIST CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  foreach name {CHECK_DEF CHECK_NETLIST CHECK_CONFIG} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) cannot be read"
    }
  }
  set settings [read_settings $::env(CHECK_CONFIG)]

  read_views
  read_def $::env(CHECK_DEF)

  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  check_utilization
  check_macros
  check_pins
  check_layers
  check_chains
} message]

if {$status} {
  puts "FAIL  check could not run: $message"
  exit 2
}
if {[llength $failures] > 0} {
  puts "Floorplan check FAILED: [llength $failures] faults"
  exit 1
}
puts "Floorplan check passed"
exit 0
