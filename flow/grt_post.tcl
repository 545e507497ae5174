# ==============================================================================
# grt_post.tcl                  timing and clocks on global routes
# ==============================================================================

source $::env(FLOW_SCRIPTS)/timing_summary.tcl

timing_summary 5_1_grt
set ::clock_report_name    5_1_grt
set ::clock_report_lenient 1
source $::env(PROJECT_SCRIPTS)/clock_report.tcl
