# ==============================================================================
# rlc_slice.func.sdc          functional mode
# ==============================================================================

set sdc_mode func
source [file join [file dirname [info script]] rlc_slice.sdc]
