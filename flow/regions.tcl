# ==============================================================================
# regions.tcl                   ring and control logic near their pins
# ==============================================================================

# The ring talks mostly to rlc_control, and rlc_control to the whole core, so
# neither would stay beside its pins on its own. Each gets a region at the top
# of the core, twice as wide as high, which other cells may share. The control
# region is filled to a tenth only, since its paths into both lanes need the
# room around it (a region filled to a third cost 170 ps there).
proc unit_region {name pattern left fill} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 950 "No cells of $name found."
  }

  set height [expr {round(sqrt($area / $fill / 2))}]
  set width  [expr {2 * $height}]
  if {$left eq "centre"} {
    set left [expr {([$core xMin] + [$core xMax] - $width) / 2}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [expr {[$core yMax] - $height}] \
    [expr {$left + $width}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %-9s %4d cells, %6.1f um2, %5.1f x %4.1f um" $name [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

unit_region u_ring    {^u_ring(_rst_sync)?\W} [[$block getCoreArea] xMin] 0.33
unit_region u_control {^u_control\W} centre 0.1
