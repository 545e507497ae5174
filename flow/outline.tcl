# ==============================================================================
# outline.tcl                   die and core from the synthesized area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

set row_height  0.27
set site_width  0.054
set utilization $::env(OUTLINE_UTILIZATION)
set aspect      $::env(OUTLINE_ASPECT)
set margin      $::env(OUTLINE_MARGIN)

# Rows come in pairs, so that the top and bottom rails are on one net each, and
# sites too, so that the mirror line of the lanes falls on a site edge.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width  [expr {$aspect * $core_height}]
set core_height [expr {2 * round($core_height / (2 * $row_height)) * $row_height}]
set core_width  [expr {2 * round($core_width / (2 * $site_width)) * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Once the outline is frozen, DIE_AREA and CORE_AREA in the settings win and the
# derived figures are only reported.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set start [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {name value} [list \
    "cell area (um2)"            [format %.1f $cell_area] \
    "macro area (um2)"           [format %.1f $macro_area] \
    "die area"                   $::env(DIE_AREA) \
    "core area"                  $::env(CORE_AREA) \
    "core size (um)"             [format "%.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
    "starting utilization (%)"   [format %.2f $start]] {
  puts $report [format "%-28s %s" $name $value]
  puts [format "%-28s %s" $name $value]
}
close $report
