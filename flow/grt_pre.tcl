# ==============================================================================
# grt_pre.tcl                   clock layers and repair before global route
# ==============================================================================

# Clock nets stay off the layers above CLOCK_ROUTING_LAYERS. M7 carries the
# chip's bus in its reserved strips, and a clock wire in the free tracks
# beside a strip would couple to it.
source $::env(FLOW_TOOL_HOOKS)
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
tool_clock_layers

set ::hold_stage grt
source $::env(FLOW_SCRIPTS)/hold_pads.tcl
