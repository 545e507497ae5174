# ==============================================================================
# outline_tall.mk               layout flow settings of the portrait outline
# ==============================================================================

# The portrait outline of the slice (specification section 15): the same
# netlist, macros, pins and constraints as the landscape outline, in a die of
# width to height about 1 to 1.6 whose area is at most the landscape die's.
# flow/config.mk reads this file after its own settings when FLOW_OUTLINE is
# tall; every setting not named here is the landscape outline's.

# Core of 1,288 site pairs by 410 row pairs (139.104 x 221.400 um), 49.02%
# starting utilization with the netlist of release 1.5 (7,605.4 um2 of cells
# and 7,490.6 um2 of macros), die margin 2.16 um: die 143.424 x 225.720 um,
# 32,373.7 um2, width to height 1 to 1.574. The die is 83 times 1.728 um wide,
# as the landscape die is 131 times, so that slices abutted east to west keep
# the sites and the M3, M5 and M7 tracks on one grid.
export OUTLINE_ASPECT       = 0.625
export DIE_AREA             = 0 0 143.424 225.720
export CORE_AREA            = 2.160 2.160 141.264 223.560

# Each direction's dictionary above its history stack, on the outer side of
# its column: the encoders' on the west and east core edges, the decoders'
# back to back at the centre.
export MACRO_PLAN           = stacked

# Bounds of the die that the floorplan check holds: height for a width of 1,
# and area at most the landscape die's
export OUTLINE_DIE_RATIO_MIN = 1.55
export OUTLINE_DIE_RATIO_MAX = 1.65
export OUTLINE_DIE_AREA_MAX  = 32393.3

# Step of the die width that keeps abutted slices' sites and M3, M5 and M7
# tracks on one grid
export OUTLINE_DIE_WIDTH_STEP = 1.728

# The clock tap of the lane 0 decoder's low history bank sits at a row end
# fed from one side, where the drop on VSS reached 3.05% of 0.63 V at 1.25
# times full load with timed activity. Straps at the row ends take it to
# 2.24%.
export PDN_TAP_STRAPS       = 1
