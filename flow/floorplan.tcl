# ==============================================================================
# floorplan.tcl                 macros, pins, reservations, scan flops, regions
# ==============================================================================

source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/m7_reserve.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/regions.tcl
