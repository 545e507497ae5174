# ==============================================================================
# outline_tall.mk               layout flow settings of the portrait outline
# ==============================================================================

# The portrait outline of the slice (specification section 15): the same
# netlist, macros, pins and constraints as the landscape outline, in a die of
# width to height about 1 to 1.6 whose area is at most the landscape die's.
# flow/config.mk reads this file after its own settings when FLOW_OUTLINE is
# tall; every setting not named here is the landscape outline's.

# Core of 1,285 site pairs by 411 row pairs (138.780 x 221.940 um), 49.01%
# starting utilization with the netlist of release 1.5 (7,605.4 um2 of cells
# and 7,490.6 um2 of macros), die margin 2.16 um: die 142.940 x 226.260 um,
# 32,341.6 um2, width to height 1 to 1.583.
export OUTLINE_ASPECT       = 0.625
export DIE_AREA             = 0 0 142.940 226.260
export CORE_AREA            = 2.160 2.160 140.940 224.100

# Each direction's dictionary above its history stack, on the outer side of
# its column: the encoders' on the west and east core edges, the decoders'
# back to back at the centre.
export MACRO_PLAN           = stacked

# Bounds of the die that the floorplan check holds: height for a width of 1,
# and area at most the landscape die's
export OUTLINE_DIE_RATIO_MIN = 1.55
export OUTLINE_DIE_RATIO_MAX = 1.65
export OUTLINE_DIE_AREA_MAX  = 32393.3
