# ==============================================================================
# tapcell.tcl                   well taps and row cuts at the macros
# ==============================================================================

# Rows stop at the pin-side keep-out on both sides of a macro. The far side is
# the core edge or a back-to-back neighbour, so nothing is lost there. Taps
# 20 um apart keep every cell well inside the 30 um that the PDK allows.
tapcell \
  -distance       20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO_PINS) \
  -halo_width_y   $::env(MACRO_HALO_EDGE)
