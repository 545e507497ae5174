# ==============================================================================
# clock_layers.tcl              routed clock wire by layer and M7 strip
# ==============================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set."
  }
  return $::env($name)
}

proc line {text} {
  puts $::report $text
  puts $text
}

proc title {text} {
  line ""
  line [string repeat = 78]
  line $text
  line [string repeat = 78]
}

set database [need CLOCK_LAYERS_DATABASE]
if {![file readable $database]} {
  utl::error FLW 951 "Database $database cannot be read."
}
read_db $database

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ------------------------------------------------------------------------------
# Clock networks from the ports
# ------------------------------------------------------------------------------

# Buffers, inverters and hold cells pass the clock on, and a clock gate
# passes it from CLK to GCLK. Every other pin that a clock net reaches is a
# sink. A leaf net reaches at least one sink; the nets above are the tree.
proc passes {inst pin} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [$master getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return 1
  }
  expr {[string match ICG* $cell] && $pin eq "CLK"}
}

array unset class_of
set sinks 0
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 952 "The design has no connected clock port $clock."
  }
  set nets [list [$port getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![passes $inst [[$iterm getMTerm] getName]]} {
        set leaf 1
        incr sinks
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && ![info exists class_of([[$other getNet] getName])]} {
          lappend nets [$other getNet]
        }
      }
    }
    set class_of([$net getName]) [list $clock [expr {$leaf ? "leaf" : "tree"}]]
  }
}
if {$sinks == 0} {
  utl::error FLW 953 "The clock ports reach no sink."
}

# ------------------------------------------------------------------------------
# M7 strips
# ------------------------------------------------------------------------------

# The reservation is drawn as M7 obstructions over the full die height.
set die    [$block getDieArea]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend strips [list [$box xMin] [$box xMax]]
  }
}
if {[llength $strips] == 0} {
  utl::error FLW 954 "The database has no M7 strips over the full die height."
}
set strips [lsort -integer -index 0 $strips]

set m7       [$tech findLayer M7]
set track_x  [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
if {[$m7 getDirection] ne "VERTICAL"} {
  utl::error FLW 955 "M7 is not vertical, so the strips do not follow its tracks."
}

# Distance of an M7 wire centre from the nearest strip edge in M7 pitches, or
# -1 inside a strip. The first free track beside a strip is half a pitch
# from its edge, the second one and a half.
proc strip_distance {x} {
  set nearest ""
  foreach strip $::strips {
    lassign $strip left right
    if {$x >= $left && $x <= $right} {
      return -1
    }
    set gap [expr {$x < $left ? $left - $x : $x - $right}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  expr {double($nearest) / $::m7_pitch}
}

# ------------------------------------------------------------------------------
# Wire by layer
# ------------------------------------------------------------------------------

# Length of a wire shape is its long side less its width, which takes off
# the half-width extension at each end. Vias and patches add no length.
array unset length
array unset near
set unrouted {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[info exists class_of($name)]} {
    lassign $class_of($name) clock class
    set groups [list all $clock/$class clock/$class]
  } else {
    set groups [list all]
  }
  if {$wire eq "NULL"} {
    if {[info exists class_of($name)] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set box    [$shape getBox]
    set layer  [[$shape getTechLayer] getName]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set long   [expr {double(max($width, $height) - min($width, $height)) / $dbu}]
    foreach group $groups {
      set key $group,$layer
      set length($key) [expr {[info exists length($key)] ? $length($key) + $long : $long}]
    }
    if {$layer ne "M7" || [lindex $groups end] eq "all" || $height <= $width} {
      continue
    }
    set distance [strip_distance [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach {band reach} {inside -1 one 1 two 2} {
      if {($band eq "inside" && $distance < 0) || ($band ne "inside" && $distance >= 0 && $distance <= $reach)} {
        foreach group [lrange $groups 1 end] {
          set key $group,$band
          set near($key) [expr {[info exists near($key)] ? $near($key) + $long : $long}]
        }
      }
    }
  }
}
if {[llength $unrouted]} {
  utl::error FLW 956 "[llength $unrouted] clock nets have no routed wire, first [lindex $unrouted 0]."
}

proc value {name key} {
  upvar #0 $name values
  expr {[info exists values($key)] ? $values($key) : 0.0}
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [need CLOCK_LAYERS_REPORT] w]
line [format "%-22s %s" database $database]
line [format "%-22s %d nets, %d sinks" "clock nets" [array size class_of] $sinks]
line [format "%-22s %d strips, M7 pitch %.3f um" "M7 reservation" [llength $strips] \
  [expr {double($m7_pitch) / $dbu}]]

set groups {clk/tree clk/leaf ring_clk/tree ring_clk/leaf clock/tree clock/leaf all}
title "Routed wire by layer, um"
set header [format "%-14s" group]
foreach layer $layers {
  append header [format " %9s" $layer]
}
line "$header [format %10s total]"
foreach group $groups {
  set row [format "%-14s" $group]
  set total 0.0
  foreach layer $layers {
    set amount [value length $group,$layer]
    set total [expr {$total + $amount}]
    append row [format " %9.1f" $amount]
  }
  line "$row [format %10.1f $total]"
}

title "Clock wire on M7 beside the reserved strips, um"
line [format "%-14s %10s %12s %12s %10s %8s" group "M7 total" "one pitch" "two pitches" inside share]
foreach group {clk/tree clk/leaf ring_clk/tree ring_clk/leaf clock/tree clock/leaf} {
  set total [value length $group,M7]
  set two   [value near $group,two]
  line [format "%-14s %10.1f %12.1f %12.1f %10.1f %7.1f%%" $group $total [value near $group,one] $two \
    [value near $group,inside] [expr {$total > 0 ? 100.0 * $two / $total : 0.0}]]
}
line ""
line "Only vertical M7 pieces are placed against the strips; M7 jogs count in the total alone."

# With a bound set, clock wire on M7 above it fails the report.
if {[info exists ::env(CLOCK_LAYERS_MAX_M7)] && $::env(CLOCK_LAYERS_MAX_M7) ne ""} {
  set on_m7 [expr {[value length clock/tree,M7] + [value length clock/leaf,M7]}]
  if {$on_m7 > $::env(CLOCK_LAYERS_MAX_M7)} {
    line [format "FAIL %.1f um of clock wire on M7, over the bound of %s um" $on_m7 $::env(CLOCK_LAYERS_MAX_M7)]
    close $report
    exit 1
  }
  line [format "PASS %.1f um of clock wire on M7, within the bound of %s um" $on_m7 $::env(CLOCK_LAYERS_MAX_M7)]
}
close $report
exit
