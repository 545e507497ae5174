# ==============================================================================
# parasitics.tcl                wire values for estimates and reports
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire figure is about 51 ohm/um, while the tree is
# routed on M4 to M7, so the clock estimate takes M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of the final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
