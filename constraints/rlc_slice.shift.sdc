# ==============================================================================
# rlc_slice.shift.sdc          scan shift mode
# ==============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] rlc_slice.sdc]
