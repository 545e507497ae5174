# ==============================================================================
# pre_place.tcl                 placement settings for the clock
# ==============================================================================

source $::env(FLOW_TOOL_HOOKS)
tool_place_settings
