# ==============================================================================
# rlc_slice_1g2.func.sdc      functional mode of the 1.2 GHz grade
# ==============================================================================

# The same constraints as the 1.0 GHz grade's functional mode with the core
# clock at 833.3 ps. The port budgets stay in ps, and scan shift and the ring
# keep their 10 ns (constraints/rlc_slice.shift.sdc serves both grades).
set sdc_mode func
set sdc_func_period 833.3
source [file join [file dirname [info script]] rlc_slice.sdc]
