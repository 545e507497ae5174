# ==============================================================================
# final_post.tcl                extracted timing and clocks of the final layout
# ==============================================================================

source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# The flow's SDC holds the port references that the tree had at CTS. Sign-off
# reads the project's file on the final tree, so the report does too, and
# the parasitics come after it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)

# Read once for all corners, the extracted wires left fast-corner hold a few
# ps off, so each corner reads the file on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

timing_summary 6_final
set ::clock_report_name    6_final
set ::clock_report_lenient 1
source $::env(PROJECT_SCRIPTS)/clock_report.tcl
