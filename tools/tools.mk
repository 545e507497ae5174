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

# The router's own commands that the layout hooks call: placement and tree
# settings from the flow's clock settings, and the evening-out of the tree
PNR_HOOKS = tools/flow_hooks.tcl

SIM_CMD     = poppy
SIM_VERSION = poppy --version
