# ==============================================================================
# rlc_slice_dictoff.toml sign-off of the dictionary-off metal-only change
# ==============================================================================

include = ["signoff/rlc_slice.limits.toml", "signoff/rlc_slice.power.toml",
           "signoff/rlc_slice.common.toml"]
design  = "build/eco/design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The netlist to prove against is the patched RTL's, and the layout is the
# change built on the base's final database.
[files]
synth = "build/eco/synth/rlc_slice.v"
def   = "build/flow/results/asap7/rlc_slice/dictoff/6_final.def"
gds   = "build/flow/results/asap7/rlc_slice/dictoff/6_final.gds"

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# A metal-only change: the cells, their places, the pins and the outline
# are those of the base.
[frozen]
start  = "build/flow/results/asap7/rlc_slice/eco/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "metal-only change onto the base's spare cells"

# ------------------------------------------------------------------------------
# Crossing of the new bit
# ------------------------------------------------------------------------------

# The new registers are spare flops, which keep their names; the change
# names their output nets after the registers.
[[crossing]]
scheme = "qualified"
from   = ["eco_dictoff_u_ring_cfg_dict_off_qn"]
to     = ["eco_dictoff_u_control_dict_off_qn"]
reason = "held by the ring with the other controls while the request is high, taken on the synchronized request"

# ------------------------------------------------------------------------------
# Tests of the change
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "rlc_dictoff_tb"
files    = ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tests/dictoff/rlc_dictoff_tb.sv"]
plusargs = ["+test=workload", "+test=heavy", "+test=clear", "+test=switch", "+test=readback",
            "+test=reset_ring", "+test=reset_core", "+test=throughput", "+test=idle_set",
            "+test=backpressure"]
