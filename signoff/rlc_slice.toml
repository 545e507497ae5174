# ==============================================================================
# rlc_slice.toml         sign-off configuration of the slice
# ==============================================================================

include = "signoff/rlc_slice.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/rlc_slice.v"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rlc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlc_slice.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Both views are typical only. The Liberty copies lack the placeholder
# internal power, since the specification's macro powers are added instead.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "build/macros/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Stream ports keep their functional budgets in scan shift too.
[[timing.port]]
name      = "lnk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports on clk take 40% of the period, which holds in both modes.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "scan_en"
input_pct = [0.0, 40.0]

# The ring-domain chain has the ring's budget.
[[timing.port]]
name      = "scan_ring_in"
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_ring_out"
output_ns = [0.0, 4.0]

# Every port is driven by a chip-level BUFx4 and sees 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4
