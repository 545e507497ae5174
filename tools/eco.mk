# ==============================================================================
# eco.mk            tool commands of the metal-only ECO stages
# ==============================================================================

# tools/eco_synth.tcl -top T -out V -spares "CELLS" -lib F.. PATCH.v
ECO_MAP_CMD     = gatesyn tools/eco_synth.tcl
ECO_MAP_VERSION = gatesyn --version
