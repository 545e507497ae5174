# ==============================================================================
# pins.tcl                      port pins by edge and column
# ==============================================================================

set die_y1     [expr {double([[$block getDieArea] yMax]) / $dbu}]
set vertical   $::env(PIN_LAYER_VERTICAL)
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set tech       [[ord::get_db] getTech]

# Track grids of the pin layers
set tracks   [[$block findTrackGrid [$tech findLayer $vertical]] getGridX]
set v_offset [expr {double([lindex $tracks 0]) / $dbu}]
set v_pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set tracks   [[$block findTrackGrid [$tech findLayer $horizontal]] getGridY]
set h_offset [expr {double([lindex $tracks 0]) / $dbu}]
set h_pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]

# Spreads a list of ports evenly over one span of an edge, on tracks.
proc place_row {ports edge layer from to pitch offset position} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    if {$edge eq "west"} {
      set location [list $position $along]
    } else {
      set location [list $along $position]
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
      -force_to_die_boundary
  }
}

proc stream_ports {prefix signals reversed} {
  set ports {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend ports "${prefix}_tdata\[$bit\]"
  }
  foreach signal $signals {
    lappend ports "${prefix}_$signal"
  }
  if {$reversed} {
    return [lreverse $ports]
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Column spans from the macro slots
# ------------------------------------------------------------------------------

set middle_x   [expr {($core_x0 + $core_x1) / 2}]
set border_0   $column_border
set border_1   [expr {2 * $middle_x - $border_0}]
set clock_room 4.0

set span(enc0) [list $core_x0 $border_0]
set span(dec0) [list $border_0 [expr {$middle_x - $clock_room}]]
set span(dec1) [list [expr {$middle_x + $clock_room}] $border_1]
set span(enc1) [list $border_1 $core_x1]

# ------------------------------------------------------------------------------
# North: link streams, clock and reset at the centre
# ------------------------------------------------------------------------------

# Lane 1 takes its bits in the mirrored order.
foreach lane {0 1} {
  set reversed [expr {$lane == 1}]
  foreach direction {enc dec} {
    place_row [stream_ports lnk_$direction$lane {tvalid tlast tuser tready} $reversed] \
      north $vertical {*}$span($direction$lane) $v_pitch $v_offset $die_y1
  }
}
place_row {clk rst_n} north $vertical [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}] \
  $v_pitch $v_offset $die_y1

# ------------------------------------------------------------------------------
# South: pixel streams
# ------------------------------------------------------------------------------

foreach lane {0 1} {
  set reversed [expr {$lane == 1}]
  place_row [stream_ports pix_enc$lane {tvalid tlast tuser tready} $reversed] south \
    $vertical {*}$span(enc$lane) $v_pitch $v_offset 0.0
  place_row [stream_ports pix_dec$lane {tvalid tlast tuser underrun} $reversed] south \
    $vertical {*}$span(dec$lane) $v_pitch $v_offset 0.0
}

# ------------------------------------------------------------------------------
# West: ring at the north-west corner, scan below it
# ------------------------------------------------------------------------------

set ring_ports {}
foreach direction {in out} {
  foreach signal {sdata shift capture update} {
    lappend ring_ports ring_${direction}_$signal
  }
}
lappend ring_ports ring_clk ring_rst_n scan_ring_in scan_ring_out scan_en

set ring_top    [expr {$core_y1 - 1.0}]
set ring_bottom [expr {$ring_top - 0.5 * [llength $ring_ports]}]
place_row [lreverse $ring_ports] west $horizontal $ring_bottom $ring_top \
  $h_pitch $h_offset 0.0

# Chain k serves the k-th slice from the north, so its ports follow that order.
# Pins beside the west macro stack would have to climb over it, so that
# stretch of the edge stays empty.
set scan_north {}
set scan_south {}
set keep_out_top    [expr {$west_stack_y1 + $halo_pins}]
set keep_out_bottom [expr {$west_stack_y0 - $halo_pins}]
for {set chain 0} {$chain < 16} {incr chain} {
  set pair [list "scan_out\[$chain\]" "scan_in\[$chain\]"]
  if {$chain < 8} {
    set scan_north [concat $pair $scan_north]
  } else {
    set scan_south [concat $pair $scan_south]
  }
}
place_row $scan_north west $horizontal $keep_out_top [expr {$ring_bottom - 1.0}] \
  $h_pitch $h_offset 0.0
place_row $scan_south west $horizontal $core_y0 $keep_out_bottom \
  $h_pitch $h_offset 0.0
