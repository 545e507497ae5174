# ==============================================================================
# place_checks.tcl              constraints and supplies of the placed design
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# check_setup writes nothing when every endpoint is timed and every port has
# its delays, so any text in the report stops the flow.
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
  utl::error FLW 940 "Constraint gaps after placement, see $report."
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 941 "$open_pins supply pins are not connected."
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
