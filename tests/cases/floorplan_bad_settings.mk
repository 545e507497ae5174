# ==============================================================================
# floorplan_bad_settings.mk     flow settings that break the floorplan targets
# ==============================================================================

export OUTLINE_UTILIZATION  = 0.55
export OUTLINE_UTILIZATION_MAX = 0.56
export OUTLINE_ASPECT       = 1.6
export MACRO_HALO_PINS      = 3.0
export MACRO_HALO_EDGE      = 1.08
export M7_RESERVE_PERIOD    = 48
export M7_RESERVE_TRACKS    = 8
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M8
