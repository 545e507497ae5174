# ==============================================================================
# tools.mk          tool commands for the Makefile
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# tools/synth.tcl -top T -out DIR -sdc FILE -threads N -lib F.. -lef F.. FILES
SYNTH_CMD     = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# tools/eq.tcl -top T -netlist V -work DIR [-hints DIR] [-scan] -lib F.. FILES
EQ_CMD     = tclsh tools/eq.tcl
EQ_VERSION = eqcheck --version

# ------------------------------------------------------------------------------
# Layout and simulation
# ------------------------------------------------------------------------------

# The stock flow runs on the router through OPENROAD_EXE.
PNR_EXE     = /usr/local/bin/laypnr
PNR_VERSION = laypnr -version

# Tree builder options in place of the flow's. Without a bound the builder
# spends skew on timing, and the lane 1 encoder tree came out 20 ps early,
# which put its port registers 31 ps from the mean after routing.
PNR_CTS_ARGS = -max_skew 35

SIM_CMD     = poppy
SIM_VERSION = poppy --version
