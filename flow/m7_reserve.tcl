# ==============================================================================
# m7_reserve.tcl                M7 tracks kept for the chip-level bus
# ==============================================================================

set m7       [[[ord::get_db] getTech] findLayer M7]
set period   $::env(M7_RESERVE_PERIOD)
set reserved $::env(M7_RESERVE_TRACKS)

set track_x  [[$block findTrackGrid $m7] getGridX]
set pitch    [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set height   [[$block getDieArea] yMax]

# Tracks period*k + reserved to period*k + 2*reserved - 1 go to the bus, so
# the free tracks on either side of each strip join up across periods.
set strips 0
for {set first $reserved} {$first + $reserved <= [llength $track_x]} {incr first $period} {
  set x0 [expr {[lindex $track_x $first] - $pitch / 2}]
  set x1 [expr {$x0 + $reserved * $pitch}]
  odb::dbObstruction_create $block $m7 $x0 0 $x1 $height
  incr strips
}
puts "M7 reservation: $strips strips of $reserved tracks every $period tracks"
