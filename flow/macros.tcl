# ==============================================================================
# macros.tcl                    history and dictionary macros by column
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set halo_pins $::env(MACRO_HALO_PINS)
set halo_edge $::env(MACRO_HALO_EDGE)

# ------------------------------------------------------------------------------
# Find the twelve macros
# ------------------------------------------------------------------------------

# Flattened names keep the hierarchy with dots or slashes, so only the
# sequence of instance names is matched.
set pattern {u_lane([01])\W+u_(enc|dec)_(hist|dict)\W+u_(bank_lo|bank_hi|ram)$}
array unset macro
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $pattern $name -> lane direction kind part]} {
    utl::error FLW 901 "Macro $name is not a history bank or dictionary."
  }
  set expected [expr {$kind eq "hist" ? "fakeregfile_64x64" : "fakeram_256x128"}]
  if {[$master getName] ne $expected} {
    utl::error FLW 902 "Macro $name is [$master getName], expected $expected."
  }
  set macro($lane,$direction,$kind,$part) $inst
}
if {[array size macro] != 12} {
  utl::error FLW 903 "Found [array size macro] of the 12 macros."
}

set hist_width  [expr {double([[$macro(0,enc,hist,bank_lo) getMaster] getWidth]) / $dbu}]
set hist_height [expr {double([[$macro(0,enc,hist,bank_lo) getMaster] getHeight]) / $dbu}]
set dict_width  [expr {double([[$macro(0,enc,dict,ram) getMaster] getWidth]) / $dbu}]
set dict_height [expr {double([[$macro(0,enc,dict,ram) getMaster] getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# MACRO_PLAN is beside (landscape outline: a direction's history stack on one
# side of its column and its dictionary on the other, at mid-height) or
# stacked (portrait outline: a direction's dictionary above its history
# stack, both on the outer side of its column).
set plan [expr {[info exists ::env(MACRO_PLAN)] ? $::env(MACRO_PLAN) : "beside"}]
if {$plan ni {beside stacked}} {
  utl::error FLW 905 "MACRO_PLAN is '$plan', not beside or stacked."
}

# West to east: enc0 | dec0 | dec1 | enc1. Back-to-back macros between the
# columns are one edge keep-out apart on each side.
set core_width [expr {$core_x1 - $core_x0}]
set gap        [expr {2 * $halo_edge}]

# Bottom edges on a 2.16 um grid, common to the rows (0.27) and the M4 tracks
# (0.048), so that the macro pins are on tracks and no row is cut through.
set grid    2.16

if {$plan eq "beside"} {
  set channel [expr {($core_width - 4 * $hist_width - 4 * $dict_width - 3 * $gap) / 4}]
  if {$channel < 4 * $halo_pins} {
    utl::error FLW 904 "Logic channels of [format %.1f $channel] um are too narrow."
  }

  # Lane 0 from the west edge; lane 1 is its mirror image.
  set slot_x(0,enc,hist) 0.0
  set slot_x(0,enc,dict) [expr {$hist_width + $channel}]
  set slot_x(0,dec,dict) [expr {$slot_x(0,enc,dict) + $dict_width + $gap}]
  set slot_x(0,dec,hist) [expr {$slot_x(0,dec,dict) + $dict_width + $channel}]
  set slot_x(1,enc,hist) [expr {$core_width - $hist_width}]
  set slot_x(1,enc,dict) [expr {$core_width - $slot_x(0,enc,dict) - $dict_width}]
  set slot_x(1,dec,dict) [expr {$core_width - $slot_x(0,dec,dict) - $dict_width}]
  set slot_x(1,dec,hist) [expr {$core_width - $slot_x(0,dec,hist) - $hist_width}]

  # Pins sit on the west edge in R0. Every macro turns its pins to its column.
  set slot_orient(0,enc,hist) MY
  set slot_orient(0,enc,dict) R0
  set slot_orient(0,dec,dict) MY
  set slot_orient(0,dec,hist) R0
  set slot_orient(1,dec,hist) MY
  set slot_orient(1,dec,dict) R0
  set slot_orient(1,enc,dict) MY
  set slot_orient(1,enc,hist) R0

  # Place at mid-height
  set middle  [expr {($core_y0 + $core_y1) / 2}]
  set hist_y0 [expr {$core_y0 + $grid * round(($middle - $hist_height - $core_y0) / $grid)}]
  set hist_y1 [expr {$hist_y0 + $grid * ceil($hist_height / $grid)}]
  set dict_y  [expr {$core_y0 + $grid * round(($middle - $dict_height / 2 - $core_y0) / $grid)}]

  # Pins of the columns' spans split between the lane's two dictionaries, and
  # the west edge's pins keep clear of the west history stack.
  set column_border [expr {$core_x0 + $slot_x(0,dec,dict) - $gap / 2}]
  set west_stack_y0 $hist_y0
  set west_stack_y1 [expr {$hist_y1 + $hist_height}]
} else {
  # The encoders' macros stand on the west and east core edges and the
  # decoders' back to back at the centre, each with its back edge on the
  # outer side of its column, so that the history banks (narrower than the
  # dictionary) leave their column the wider beside them. The channel
  # between a lane's encoder and decoder macros holds both columns.
  set middle_rel [expr {$core_width / 2}]
  set channel [expr {$middle_rel - $gap / 2 - 2 * $dict_width}]
  if {$channel < 8 * $halo_pins} {
    utl::error FLW 904 "Logic channels of [format %.1f $channel] um are too narrow."
  }
  set slot_x(0,enc,dict) 0.0
  set slot_x(0,enc,hist) 0.0
  set slot_x(0,dec,dict) [expr {$middle_rel - $gap / 2 - $dict_width}]
  set slot_x(0,dec,hist) [expr {$middle_rel - $gap / 2 - $hist_width}]
  set slot_x(1,dec,dict) [expr {$middle_rel + $gap / 2}]
  set slot_x(1,dec,hist) [expr {$middle_rel + $gap / 2}]
  set slot_x(1,enc,dict) [expr {$core_width - $dict_width}]
  set slot_x(1,enc,hist) [expr {$core_width - $hist_width}]

  set slot_orient(0,enc,hist) MY
  set slot_orient(0,enc,dict) MY
  set slot_orient(0,dec,dict) R0
  set slot_orient(0,dec,hist) R0
  set slot_orient(1,dec,hist) MY
  set slot_orient(1,dec,dict) MY
  set slot_orient(1,enc,dict) R0
  set slot_orient(1,enc,hist) R0

  # History stack at the south, toward the pixel ports, and the dictionary
  # above it with two edge keep-outs between; the whole stack centred in
  # height, so that the link side and the pixel side keep room at full width.
  set bank_pitch  [expr {$grid * ceil($hist_height / $grid)}]
  set dict_gap    [expr {$grid * ceil($gap / $grid)}]
  set stack       [expr {2 * $bank_pitch + $dict_gap + $dict_height}]
  set hist_y0 [expr {$core_y0 + $grid * round(($core_y1 - $core_y0 - $stack) / 2 / $grid)}]
  set hist_y1 [expr {$hist_y0 + $bank_pitch}]
  set dict_y  [expr {$hist_y1 + $bank_pitch + $dict_gap}]

  set column_border [expr {$core_x0 + ($dict_width + $slot_x(0,dec,dict)) / 2}]
  set west_stack_y0 $hist_y0
  set west_stack_y1 [expr {$dict_y + $dict_height}]
}

# The database keeps a keep-out as a box, which loses its left and right, so
# it is the pin-side width on both sides. The far side meets the core edge or
# the neighbouring macro.
set halo_x [expr {round($halo_pins * $dbu)}]
set halo_y [expr {round($halo_edge * $dbu)}]

foreach key [lsort [array names macro]] {
  lassign [split $key ,] lane direction kind part
  set x [expr {$core_x0 + $slot_x($lane,$direction,$kind)}]
  switch $part {
    bank_lo { set y $hist_y0 }
    bank_hi { set y $hist_y1 }
    ram     { set y $dict_y }
  }
  set inst $macro($key)
  set orient $slot_orient($lane,$direction,$kind)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y

  # A placement blockage over the keep-out too, which the global placer reads
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {[$box yMin] - $halo_y}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {[$box yMax] + $halo_y}]

  puts [format "%-36s %-3s %9.3f %9.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
