# ==============================================================================
# final_post.tcl                extracted timing and clocks of the final layout
# ==============================================================================

source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# The flow's SDC holds the port references that the tree had at CTS. Sign-off
# reads the project's file on the final tree, so the report does too, and
# the parasitics come after it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)

# The router's own extraction reads about 10% more wire capacitance than
# sign-off's and put the worst setup slack 9 to 12 ps below it. 6_final.spef
# is therefore written again by OpenROAD's extractor, and the repair rounds
# read that file too.
set ::env(EXTRACT_DEF)  $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_final.spef
file delete $::env(EXTRACT_SPEF)
exec $::env(EXTRACT_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract.tcl \
  >& $::env(LOG_DIR)/6_extract.log
if {![file exists $::env(EXTRACT_SPEF)] || ![file size $::env(EXTRACT_SPEF)]} {
  error "extraction wrote no parasitics, see $::env(LOG_DIR)/6_extract.log"
}

# The extractor stamps the file with the time of day. The stamp is cleared
# so that two builds of one commit give the same file.
exec sed -i {1,10s/^\*DATE .*$/*DATE ""/} $::env(EXTRACT_SPEF)

# Read once for all corners, the extracted wires left fast-corner hold a few
# ps off, so each corner reads the file on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}

timing_summary 6_final
set ::clock_report_name    6_final
set ::clock_report_lenient 1
source $::env(PROJECT_SCRIPTS)/clock_report.tcl
