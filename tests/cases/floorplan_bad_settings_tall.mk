# ==============================================================================
# floorplan_bad_settings_tall.mk  portrait settings that break the outline
# ==============================================================================

# Read after the portrait outline's own settings. The die is 6.6 um wider
# than the placed one (width to height 1 to 1.505, 33,863.4 um2), and the area
# bound is lowered under the placed die's 32,373.7 um2.
export DIE_AREA             = 0 0 150.024 225.720
export OUTLINE_DIE_AREA_MAX = 32000
