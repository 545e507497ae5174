# ==============================================================================
# cts_post.tcl                  port budgets, macro taps and repair after CTS
# ==============================================================================

source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# The port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands. The flow's copy of the SDC was
# written before that, so the project's file is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# Tree evened out by skew alone, ahead of the macro taps and repair
source $::env(FLOW_TOOL_HOOKS)
tool_cts_even
if {$::env(CLOCK_TRIM_AT_TREE)} {
  source $::env(FLOW_SCRIPTS)/skew_trim.tcl
}
if {$::env(SCAN_ORDER_BY_ARRIVAL)} {
  source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
}

source $::env(FLOW_SCRIPTS)/macro_taps.tcl

# ------------------------------------------------------------------------------
# Setup and hold at both corners
# ------------------------------------------------------------------------------

set ::hold_stage tree
source $::env(FLOW_SCRIPTS)/hold_pads.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing_summary 4_cts
set ::clock_report_name    4_cts
set ::clock_report_lenient 1
source $::env(PROJECT_SCRIPTS)/clock_report.tcl
