# ==============================================================================
# root_gates.tcl                root clock gates at the top centre
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The gates stand in one row a few rows under the clock pin, west to east in
# the order of the columns below them.
set order {enc0 dec0 dec1 enc1}
array unset gate
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] \
      && [regexp {u_gate_(enc[01]|dec[01])\W+u_icg$} $name -> direction]} {
    set gate($direction) $inst
  }
}
if {[array size gate] != 4} {
  utl::error FLW 920 "Found [array size gate] of the 4 root clock gates."
}

set clock_pin [$block findBTerm clk]
set clock_box [[lindex [$clock_pin getBPins] 0] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

# The row six below the top of the core, in its piece under the clock pin
set heights [lsort -integer -unique -decreasing \
  [lmap row [$block getRows] {[$row getBBox] yMin}]]
set y [lindex $heights 6]
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] == $y && [$box xMin] <= $clock_x && [$box xMax] > $clock_x} {
    set row $candidate
  }
}
set site [[$row getSite] getWidth]

set total 0
foreach direction $order {
  incr total [[$gate($direction) getMaster] getWidth]
}
set spacing [expr {4 * $site}]
set x [expr {$clock_x - ($total + 3 * $spacing) / 2}]

# Free sites only: taps stand in this row too.
set origin [[$row getBBox] xMin]
foreach direction $order {
  set inst   $gate($direction)
  set width  [[$inst getMaster] getWidth]
  set x      [expr {$origin + $site * (($x - $origin + $site - 1) / $site)}]
  set moved  1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[$other isPlaced] && [$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [$box xMax]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Root gate %-5s %9.3f %9.3f" $direction \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + $width + $spacing}]
}
