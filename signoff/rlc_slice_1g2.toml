# ==============================================================================
# rlc_slice_1g2.toml     sign-off configuration of the slice, 1.2 GHz grade
# ==============================================================================

# The same layout as the 1.0 GHz grade (rlc_slice.toml), judged with the core
# clock at 833.3 ps in functional mode. design_1g2.json is design.json with
# that clock and the grade's functional constraints, written by
# scripts/design_grade.py (make check-design-grade compares them).

name    = "rlc_slice_1g2"
include = ["signoff/rlc_slice_1g2.limits.toml", "signoff/rlc_slice.power.toml",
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
