# ==============================================================================
# rlc_slice_tall.toml    sign-off configuration of the portrait outline, 1.0 GHz
# ==============================================================================

# The portrait outline's layout (make layout OUTLINE=tall), judged with the
# 1.0 GHz grade's constraints. The RTL, netlist, modes and constraints are
# the landscape outline's.

name    = "rlc_slice_tall"
include = ["signoff/rlc_slice_tall.limits.toml", "signoff/rlc_slice_tall.power.toml",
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
def   = "build/tall/flow/results/asap7/rlc_slice/leak/6_final.def"
gds   = "build/tall/flow/results/asap7/rlc_slice/leak/6_final.gds"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The committed copies are written by make handoff and make handoff-views,
# each with OUTLINE=tall (views/README.rst).
[[rebuilt]]
committed = "views/rlc_slice_tall/rlc_slice.lef"
built     = "build/tall/handoff/rlc_slice.lef"

[[rebuilt]]
committed = "views/rlc_slice_tall/rlc_slice.*.lib"
built     = "build/tall/handoff/rlc_slice.*.lib"

[[rebuilt]]
committed = "views/rlc_slice_tall/*.sdc"
built     = "build/tall/handoff/*.sdc"
