# ==============================================================================
# place_report.tcl              setup at the slow corner after placement
# ==============================================================================

set report $::env(REPORTS_DIR)/3_3_place_setup.rpt

report_worst_slack -max -digits 1                                  > $report
report_tns -digits 1                                              >> $report
report_checks -path_delay max -corner slow -group_path_count 10 \
  -format end -digits 1                                           >> $report
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew cap fanout} -digits 1                             >> $report

puts "Setup after global placement, slow corner:"
report_worst_slack -max -digits 1
report_tns -digits 1

# Centres of the ring and the control unit, for the floorplan record
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {unit pattern} {u_ring {^u_ring\W} u_control {^u_control\W}} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    puts [format "%-10s %5d cells centred at %7.1f %7.1f um" $unit $count \
      [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
}
