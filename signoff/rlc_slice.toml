# ==============================================================================
# rlc_slice.toml         sign-off configuration of the slice, 1.0 GHz grade
# ==============================================================================

include = ["signoff/rlc_slice.limits.toml", "signoff/rlc_slice.power.toml",
           "signoff/rlc_slice.common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes of the 1.0 GHz grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rlc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlc_slice.shift.sdc"]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/rlc_slice.v"
def   = "build/flow/results/asap7/rlc_slice/leak/6_final.def"
gds   = "build/flow/results/asap7/rlc_slice/leak/6_final.gds"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The committed copies are written by make handoff and make handoff-views
# (views/README.rst).
[[rebuilt]]
committed = "views/rlc_slice/rlc_slice.lef"
built     = "build/handoff/rlc_slice.lef"

[[rebuilt]]
committed = "views/rlc_slice/rlc_slice.*.lib"
built     = "build/handoff/rlc_slice.*.lib"

[[rebuilt]]
committed = "views/rlc_slice/*.sdc"
built     = "build/handoff/*.sdc"
