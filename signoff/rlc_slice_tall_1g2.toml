# ==============================================================================
# rlc_slice_tall_1g2.toml  sign-off configuration of the portrait outline, 1.2 GHz
# ==============================================================================

# The same layout as rlc_slice_tall.toml, judged with the core clock at
# 833.3 ps in functional mode (design_1g2.json, as for the landscape
# outline's 1.2 GHz grade).

name    = "rlc_slice_tall_1g2"
include = ["signoff/rlc_slice_tall_1g2.limits.toml", "signoff/rlc_slice_tall.power.toml",
           "signoff/rlc_slice.common.toml"]
design  = "design_1g2.json"

# ------------------------------------------------------------------------------
# Modes of the 1.2 GHz grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rlc_slice_1g2.func.sdc"]

# Scan shift stays at 10 ns in both grades.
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
