# ==============================================================================
# extract.tcl                   extraction of the final layout
# ==============================================================================

# Sign-off extracts the final layout with this extractor, rules file and via
# resistance, and the flow's report reads the same parasitics.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The technology LEF has no cut resistance, so the vias would be taken as
# shorts. The values are the platform's via values, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6 8.2   V7 8.2
  V8 6.3   V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
