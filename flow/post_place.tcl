# ==============================================================================
# post_place.tcl                scan chains, spares, setup report and views
# ==============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/place_report.tcl

# Legal placement for the floorplan check and the early sign-off run
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/place_checks.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_3_place_gp.v
