# ==============================================================================
# check_floorplan.tcl           placed design against the floorplan targets
# ==============================================================================

# Environment: CHECK_DEF (placed DEF), CHECK_NETLIST (synthesized netlist),
# CHECK_CONFIG (flow settings files, later ones overriding), FLOW_HOME.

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

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    error "setting $name is '$value', not a number"
  }
  return $value
}

proc given {name} {
  global settings
  return [expr {[dict exists $settings $name] && [dict get $settings $name] ne ""}]
}

# MACRO_PLAN is beside (landscape outline) or stacked (portrait outline).
proc macro_plan {} {
  if {![given MACRO_PLAN]} {
    return beside
  }
  set plan [setting MACRO_PLAN]
  if {$plan ni {beside stacked}} {
    error "MACRO_PLAN is '$plan', not beside or stacked"
  }
  return $plan
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is held to a proportion and an area only where the settings bound
# them. The proportion is the height for a width of 1.
proc check_outline {} {
  global block
  set ratio_bounds [expr {[given OUTLINE_DIE_RATIO_MIN] + [given OUTLINE_DIE_RATIO_MAX]}]
  if {$ratio_bounds == 1} {
    error "OUTLINE_DIE_RATIO_MIN and OUTLINE_DIE_RATIO_MAX are not given together"
  }
  set ratio_given [expr {$ratio_bounds == 2}]
  set area_given  [given OUTLINE_DIE_AREA_MAX]
  if {!$ratio_given && !$area_given} {
    return
  }
  begin
  set die [$block getDieArea]
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set dies [list "placed die" $width $height]

  # The flow's own die, where it differs, is held to the same bounds.
  if {[given DIE_AREA]} {
    set corners [setting DIE_AREA]
    if {[llength $corners] != 4} {
      error "DIE_AREA '$corners' is not four numbers"
    }
    foreach value $corners {
      if {![string is double -strict $value]} {
        error "DIE_AREA '$corners' is not four numbers"
      }
    }
    lassign $corners x0 y0 x1 y1
    set flow_width  [expr {$x1 - $x0}]
    set flow_height [expr {$y1 - $y0}]
    if {abs($flow_width - $width) > 0.0005 || abs($flow_height - $height) > 0.0005} {
      fail [format "placed die %.3f x %.3f um is not the DIE_AREA die %.3f x %.3f um" \
        $width $height $flow_width $flow_height]
      lappend dies "DIE_AREA die" $flow_width $flow_height
    }
  }

  if {$ratio_given} {
    set low  [number OUTLINE_DIE_RATIO_MIN]
    set high [number OUTLINE_DIE_RATIO_MAX]
  }
  if {$area_given} {
    set most [number OUTLINE_DIE_AREA_MAX]
  }
  foreach {label die_width die_height} $dies {
    set ratio [expr {$die_height / $die_width}]
    set area  [expr {$die_width * $die_height}]
    if {$ratio_given && ($ratio < $low || $ratio > $high)} {
      fail [format "%s width to height 1 to %.3f is outside 1 to %s and 1 to %s" \
        $label $ratio $low $high]
    }
    if {$area_given && $area > $most} {
      fail [format "%s area %.1f um2 is over %s um2" $label $area $most]
    }
  }

  # Abutted slices keep one track grid only if the die width is a whole
  # number of the common step of the sites and the vertical tracks.
  if {[given OUTLINE_DIE_WIDTH_STEP]} {
    set step  [number OUTLINE_DIE_WIDTH_STEP]
    set steps [expr {$width / $step}]
    if {abs($steps - round($steps)) > 0.0005} {
      fail [format "placed die width %.3f um is not a whole number of %s um steps" $width $step]
    }
  }
  set margin [number OUTLINE_MARGIN]
  set core [$block getCoreArea]
  foreach {side inner outer} [list west [$core xMin] [$die xMin] south [$core yMin] [$die yMin] \
                                   east [$die xMax] [$core xMax] north [$die yMax] [$core yMax]] {
    set gap [microns [expr {$inner - $outer}]]
    if {abs($gap - $margin) > 0.0005} {
      fail [format "die margin on the %s side is %.3f um, not %s um" $side $gap $margin]
    }
  }

  set figures {}
  if {$ratio_given} {
    lappend figures [format "width to height 1 to %.3f (%s to %s)" [expr {$height / $width}] $low $high]
  }
  if {$area_given} {
    lappend figures [format "%.1f um2 (at most %s)" [expr {$width * $height}] $most]
  }
  pass [format "die %.3f x %.3f um, %s" $width $height [join $figures ", "]]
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

  if {[macro_plan] eq "stacked"} {
    check_stacks [array get macro]
  } else {
    check_columns [array get macro]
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
  if {[macro_plan] eq "stacked"} {
    pass "12 macros checked for orientation, grid, keep-outs, stacks, columns and mid-height"
  } else {
    pass "12 macros checked for orientation, grid, keep-outs, columns and mid-height"
  }
}

# Landscape outline: each direction has its history stack on one side of its
# column and its dictionary on the other, pins turned inward, at mid-height.
proc check_columns {macro_list} {
  global block dbu
  array set macro $macro_list
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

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
}

# Portrait outline: each direction's dictionary stands on its two history
# banks, all three with their back edge on one x, on the outer side of the
# direction's column. A lane's two columns share the channel between its
# encoder and decoder stacks.
proc check_stacks {macro_list} {
  global block dbu stack_faces
  array set macro $macro_list
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set keep_outs [expr {round(2 * [setting MACRO_HALO_EDGE] * $dbu)}]

  # Common to the rows (0.27 um) and the M4 tracks (0.048 um)
  set row_grid [expr {round(2.16 * $dbu)}]

  set stack_faces {}
  foreach lane {0 1} {
    foreach direction {enc dec} {
      set label "lane $lane $direction"
      set low  $macro($lane,$direction,hist,bank_lo)
      set high $macro($lane,$direction,hist,bank_hi)
      set dict $macro($lane,$direction,dict,ram)

      # Lane 0's encoder and lane 1's decoder stand west of their columns,
      # so their pins (west edge in R0) must be turned east.
      set west_of_column [expr {($lane == 0) == ($direction eq "enc")}]
      set orient [expr {$west_of_column ? "MY" : "R0"}]
      set backs {}
      set lefts {}
      set rights {}
      foreach inst [list $low $high $dict] {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
          fail "[plain [$inst getName]] has orientation [$inst getOrient], not $orient with its pins to the column"
        }
        if {([$box yMin] - [$core yMin]) % $row_grid} {
          fail "[plain [$inst getName]] bottom edge is off the 2.16 um grid"
        }
        lappend backs [expr {$west_of_column ? [$box xMin] : [$box xMax]}]
        lappend lefts [$box xMin]
        lappend rights [$box xMax]
      }

      # One stack
      if {[llength [lsort -unique $backs]] > 1} {
        set edges [lmap back $backs {format %.3f [microns $back]}]
        fail "$label stack is split: back edges at [join $edges {, }] um"
      }
      set low_box  [$low getBBox]
      set high_box [$high getBBox]
      set dict_box [$dict getBBox]
      set bank_gap [expr {[$high_box yMin] - [$low_box yMax]}]
      if {$bank_gap < 0 || $bank_gap > 0.1 * $dbu} {
        fail [format "%s upper history bank is %.3f um above the lower one, not 0 to 0.1 um" \
          $label [microns $bank_gap]]
      }
      set dict_gap [expr {[$dict_box yMin] - [$high_box yMax]}]
      if {$dict_gap < 0} {
        fail "$label dictionary is not above its history banks"
      } elseif {$dict_gap < $keep_outs || $dict_gap >= $keep_outs + $row_grid} {
        fail [format "%s dictionary is %.3f um above its history banks, not %.2f to %.2f um" \
          $label [microns $dict_gap] [microns $keep_outs] [microns [expr {$keep_outs + $row_grid}]]]
      }
      set offset [expr {([$low_box yMin] + [$dict_box yMax]) / 2.0 - $middle_y}]
      if {abs($offset) > $row_grid / 2.0} {
        fail [format "%s stack is %.3f um off mid-height" $label [microns $offset]]
      }

      # Encoders on the core edges, decoders back to back at the centre
      set back [lindex $backs end]
      if {$direction eq "enc"} {
        set edge [expr {$lane == 0 ? [$core xMin] : [$core xMax]}]
        set place [expr {$lane == 0 ? "on the west core edge" : "on the east core edge"}]
      } else {
        set edge [expr {$middle_x + ($lane == 0 ? -0.5 : 0.5) * $keep_outs}]
        set place [expr {$lane == 0 ? "one keep-out west" : "one keep-out east"}]
        append place " of the centre line"
      }
      if {abs($back - $edge) > 1} {
        fail [format "%s stack back edge is at %.3f um, not %s at %.3f um" \
          $label [microns $back] $place [microns $edge]]
      }
      set west [tcl::mathfunc::min {*}$lefts]
      set east [tcl::mathfunc::max {*}$rights]
      if {($lane == 0 && $east > $middle_x) || ($lane == 1 && $west < $middle_x)} {
        fail "$label stack is not in the [expr {$lane ? "east" : "west"}] half"
      }
      dict set stack_faces $lane $direction [expr {$west_of_column ? $east : $west}]
    }
  }

  # Channels hold no macro
  foreach lane {0 1} {
    set west [dict get $stack_faces $lane [expr {$lane ? "dec" : "enc"}]]
    set east [dict get $stack_faces $lane [expr {$lane ? "enc" : "dec"}]]
    foreach key [lsort [array names macro]] {
      set box [$macro($key) getBBox]
      if {[$box xMin] < $east && $west < [$box xMax]} {
        fail "lane $lane channel holds macro [plain [$macro($key) getName]]"
      }
    }
  }

  # A column lies on the pin side of its stack.
  set order [list [dict get $stack_faces 0 enc] [dict get $stack_faces 0 dec] \
    [dict get $stack_faces 1 dec] [dict get $stack_faces 1 enc]]
  if {$order ne [lsort -integer $order] || [llength [lsort -unique $order]] != 4} {
    fail "columns are not enc0, dec0, dec1, enc1 from west to east"
  }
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
  global block db dbu stack_faces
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
  set scan_pins {}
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
      } elseif {[string match scan_* $name]} {
        lappend scan_pins $name [expr {([$box yMin] + [$box yMax]) / 2}]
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

  # Scan pins above and below the stack on the west core edge, none beside it
  set core [$block getCoreArea]
  set stack_y0 ""
  set stack_y1 ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMin] != [$core xMin]} {
      continue
    }
    set halo [$inst getHalo]
    set below [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    set above [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    set y0 [expr {[$box yMin] - $below}]
    set y1 [expr {[$box yMax] + $above}]
    set stack_y0 [expr {$stack_y0 eq "" ? $y0 : min($stack_y0, $y0)}]
    set stack_y1 [expr {$stack_y1 eq "" ? $y1 : max($stack_y1, $y1)}]
  }
  if {$stack_y0 eq ""} {
    fail "no macro stands on the west core edge"
  } else {
    foreach {name y} $scan_pins {
      if {$y > $stack_y0 && $y < $stack_y1} {
        fail [format "port %s at %.3f um is beside the west macro stack (%.3f to %.3f um)" \
          $name [microns $y] [microns $stack_y0] [microns $stack_y1]]
      }
    }
  }

  if {[macro_plan] eq "beside"} {
    pass "$count signal pins checked for edge, layer and order"
    return
  }

  # Portrait outline: each lane's channel splits at its middle between the
  # encoder column at the outer side and the decoder column, and the
  # decoders' spans meet at the centre line.
  if {![info exists stack_faces]} {
    fail "column spans are unknown, since the macro stacks were not found"
    return
  }
  set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  foreach lane {0 1} {
    set border($lane) [expr {([dict get $stack_faces $lane enc] + [dict get $stack_faces $lane dec]) / 2.0}]
  }
  set span(enc0) [list [$die xMin] $border(0)]
  set span(dec0) [list $border(0) $centre]
  set span(dec1) [list $centre $border(1)]
  set span(enc1) [list $border(1) [$die xMax]]

  # Pins snap to the nearest track.
  set slack [expr {[$vertical getPitch] / 2.0}]
  foreach prefix {lnk pix} {
    foreach column {enc0 dec0 dec1 enc1} {
      lassign $span($column) from to
      set outside 0
      foreach x $along(${prefix}_$column) {
        if {$x < $from - $slack || $x > $to + $slack} {
          incr outside
        }
      }
      if {$outside > 0} {
        fail [format "%d of %d %s pins lie outside the %s column span %.3f to %.3f um" \
          $outside [llength $along(${prefix}_$column)] ${prefix}_$column $column \
          [microns $from] [microns $to]]
      }
    }
  }
  pass "$count signal pins checked for edge, layer, order and column spans"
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
  foreach name {CHECK_DEF CHECK_NETLIST} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) cannot be read"
    }
  }
  # CHECK_CONFIG lists the flow's settings file and then an outline's own
  # settings file, whose settings override the first's.
  if {[llength $::env(CHECK_CONFIG)] == 0} {
    error "CHECK_CONFIG names no settings file"
  }
  set settings [dict create]
  foreach file $::env(CHECK_CONFIG) {
    if {![file readable $file]} {
      error "CHECK_CONFIG $file cannot be read"
    }
    set settings [dict merge $settings [read_settings $file]]
  }

  read_views
  read_def $::env(CHECK_DEF)

  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  check_outline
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
