# ==============================================================================
# spares.tcl                    spare cell clusters for metal-only ECOs
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Type, cell and count. The tie-low cell holds every input of its cluster,
# the flops' clock pins included.
set spare_vt  R
set spare_mix {
  tielo  TIELOx1  1
  tiehi  TIEHIx1  1
  inv    INVx1    2
  nand2  NAND2x1  2
  nor2   NOR2x1   2
  and2   AND2x2   1
  or2    OR2x2    1
  aoi21  AOI21x1  1
  oai21  OAI21x1  1
  ao22   AO22x1   1
  xor2   XOR2x2   1
  xnor2  XNOR2x2  1
  buf2   BUFx2    1
  buf4   BUFx4    1
  delay  HB1xp67  1
  sdfh   SDFHx1   2
}
set cluster_size 0
foreach {type cell count} $spare_mix {
  if {[$db findMaster ${cell}_ASAP7_75t_$spare_vt] eq "NULL"} {
    utl::error FLW 970 "Spare cell ${cell}_ASAP7_75t_$spare_vt is not in the libraries."
  }
  incr cluster_size $count
}

# ------------------------------------------------------------------------------
# Regions by name and by port connection
# ------------------------------------------------------------------------------

set ::spare_patterns {
  lane0_enc  {^u_lane0\.(u_enc|u_enc_hist|u_enc_dict|pix_enc_)}
  lane0_dec  {^u_lane0\.(u_dec|u_dec_hist|u_dec_dict|lnk_dec_)}
  lane1_enc  {^u_lane1\.(u_enc|u_enc_hist|u_enc_dict|pix_enc_)}
  lane1_dec  {^u_lane1\.(u_dec|u_dec_hist|u_dec_dict|lnk_dec_)}
  ring       {^u_ring(_rst_sync)?\.}
  control    {^(u_control\.|u_rst_sync\.|u_gate_)}
}
set region_names [concat [dict keys $::spare_patterns] ports_north ports_south]

proc is_physical {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
    || [string match TAPCELL* [$master getName]]}]
}

proc region_by_name {name} {
  foreach {region pattern} $::spare_patterns {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return ""
}

# The registers next to a stream port, behind its port buffer and at most one
# more buffer or inverter, and the port buffers make up the port rows. Link
# ports are on the north edge and pixel ports on the south edge.
proc port_neighbours {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {D QN}} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      lappend found $inst
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend found {*}[port_neighbours [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

array unset region_of
foreach bterm [$block getBTerms] {
  if {![regexp {^(lnk|pix)_} [$bterm getName] -> side] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set edge [expr {$side eq "lnk" ? "ports_north" : "ports_south"}]
  foreach inst [port_neighbours [$bterm getNet] 2] {
    set region_of([$inst getName]) $edge
  }
}

# ------------------------------------------------------------------------------
# Every cell to a region
# ------------------------------------------------------------------------------

# Only registers keep hierarchical names, so a grid of 5.4 um squares takes
# the unit that most of its named cells belong to, and unnamed cells take the
# unit of their square, or of the nearest square that has one. The port rows
# vote for their own unit, and so take in no unnamed cells.
set ::spare_bin     [expr {round(5.4 * $dbu)}]
set ::spare_columns [expr {([$core dx] + $::spare_bin - 1) / $::spare_bin}]
set ::spare_rows    [expr {([$core dy] + $::spare_bin - 1) / $::spare_bin}]

proc bin_of {inst} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$inst getLocation] x y
  set column [expr {min(max(($x - [$core xMin]) / $::spare_bin, 0), $::spare_columns - 1)}]
  set row    [expr {min(max(($y - [$core yMin]) / $::spare_bin, 0), $::spare_rows - 1)}]
  return [list $column $row]
}

array unset votes
set cells {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set region [region_by_name [string map {\\ {}} [$inst getName]]]
  set square [bin_of $inst]
  if {$region ne ""} {
    dict incr votes($square) $region
    if {![info exists region_of([$inst getName])]} {
      set region_of([$inst getName]) $region
    }
  }
  lappend cells [list $inst $square]
}

array unset ::spare_square_region
foreach square [array names votes] {
  set best ""
  set most 0
  dict for {region count} $votes($square) {
    if {$count > $most} {
      set best $region
      set most $count
    }
  }
  set ::spare_square_region($square) $best
}

proc nearest_region {square} {
  lassign $square column row
  for {set reach 1} {$reach < max($::spare_columns, $::spare_rows)} {incr reach} {
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[info exists ::spare_square_region($other)]} {
          return $::spare_square_region($other)
        }
      }
    }
  }
  utl::error FLW 971 "No named cell found for the spare regions."
}

foreach region $region_names {
  set points($region) {}
}
foreach item $cells {
  lassign $item inst square
  if {[info exists region_of([$inst getName])]} {
    set region $region_of([$inst getName])
  } elseif {[info exists ::spare_square_region($square)]} {
    set region $::spare_square_region($square)
  } else {
    set region [nearest_region $square]
    set ::spare_square_region($square) $region
  }
  lassign [$inst getLocation] x y
  lappend points($region) [list $x $y]
}

# ------------------------------------------------------------------------------
# Clusters per region
# ------------------------------------------------------------------------------

# SPARE_PERCENT of the placed cells in whole clusters, shared out in
# proportion to each region's cells by largest remainder, one at least.
set total_cells [llength $cells]
set clusters [expr {max(1, round($total_cells * $::env(SPARE_PERCENT) / 100.0 / $cluster_size))}]
set given 0
set remainders {}
foreach region $region_names {
  set exact [expr {double($clusters) * [llength $points($region)] / $total_cells}]
  set share($region) [expr {$exact > 0 ? max(1, int($exact)) : 0}]
  incr given $share($region)
  lappend remainders [list $region [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $clusters} {
    break
  }
  incr share([lindex $item 0])
  incr given
}

# Each region's cells are halved along the longer side of their bounding box,
# in the ratio of the clusters on each side, until one cluster is left to a
# part. The cluster goes to the median cell of its part.
proc split_points {points count} {
  if {$count <= 1} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    return [list [list [lindex $xs $middle] [lindex $ys $middle]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set left_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_count / $count)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
            [split_points [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# ------------------------------------------------------------------------------
# Cells, ties and placement
# ------------------------------------------------------------------------------

# A cluster is laid out in two rows from its centre, and detailed placement
# makes the places legal next to it.
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_cluster {insts x y} {
  set core [[ord::get_db_block] getCoreArea]
  set half [expr {([llength $insts] + 1) / 2}]
  set widths 0
  foreach inst [lrange $insts 0 [expr {$half - 1}]] {
    incr widths [[$inst getMaster] getWidth]
  }
  set start [expr {$x - $widths / 2}]
  set step 0
  foreach inst $insts {
    if {$step == $half} {
      set start [expr {$x - $widths / 2}]
    }
    set row [expr {$step < $half ? 0 : 1}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set left [expr {min(max($start, [$core xMin]), [$core xMax] - $width)}]
    set bottom [expr {min(max($y + $row * $::spare_row_height, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set start [expr {$start + $width}]
    incr step
  }
}

proc spare_input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

array unset type_count
set placed_clusters {}
foreach region $region_names {
  if {$share($region) == 0} {
    continue
  }
  set centres [split_points $points($region) $share($region)]
  set index 0
  foreach centre $centres {
    set prefix [format "spare_%s_%02d" $region $index]
    set insts {}
    set low ""
    foreach {type cell count} $spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        set name [expr {$count > 1 ? "${prefix}_${type}_$copy" : "${prefix}_$type"}]
        set inst [odb::dbInst_create $block $master $name]
        lappend insts $inst
        dict incr type_count $type
        if {$type eq "tielo"} {
          set low [odb::dbNet_create $block ${prefix}_low]
          [$inst findITerm L] connect $low
        }
      }
    }

    # Inputs low, outputs open
    foreach inst $insts {
      foreach iterm [spare_input_pins $inst] {
        $iterm connect $low
      }
    }

    # The flops are left free, since a flop under dont_touch stops the tree
    # builder (ODB-0370). Nothing times them, so no repair reaches them.
    foreach inst $insts {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1

    place_cluster $insts {*}$centre
    lappend placed_clusters [list $region $index {*}$centre]
    incr index
  }
}
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "Spare cells: %d clusters of %d cells, %d cells, %.2f%% of %d placed cells" \
  [llength $placed_clusters] $cluster_size [expr {[llength $placed_clusters] * $cluster_size}] \
  [expr {100.0 * [llength $placed_clusters] * $cluster_size / $total_cells}] $total_cells]
puts [format "%-12s %7s %9s" region cells clusters]
foreach region $region_names {
  puts [format "%-12s %7d %9d" $region [llength $points($region)] $share($region)]
}
puts [format "%-8s %-22s %6s" type cell count]
foreach {type cell count} $spare_mix {
  puts [format "%-8s %-22s %6d" $type ${cell}_ASAP7_75t_$spare_vt [dict get $type_count $type]]
}
foreach cluster $placed_clusters {
  lassign $cluster region index x y
  puts [format "  %-12s %2d at %7.2f %7.2f um" $region $index \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
