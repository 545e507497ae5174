# ==============================================================================
# eco.tcl                       timing repair round on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# The constraints find the mean clock arrival on the extracted tree, as
# sign-off does, and a load that they set is timed right only once the
# parasitics are read again after them.
read_db $::env(ECO_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_mode func
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  if {$pass eq "tree"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_CONSTRAINTS)
  }
}

# Scan shift in scenes of its own, so that the hold repair also sees the
# paths from scan_en, which the functional mode holds constant. The one
# beside the port into the ring reset synchronizer's scan enable missed by
# 2.7 ps in the portrait layout.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner shift_$corner $::env(ECO_SPEF)
  }
  if {$pass eq "tree"} {
    read_sdc -mode shift $::env(ECO_SHIFT_CONSTRAINTS)
  }
}
set_mode func
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/hold_pads.tcl

timing_summary 6_eco_before

# ------------------------------------------------------------------------------
# Cells as they stand
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

array unset before
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair
# Paths under the margin on the extracted wires are mended first, by sizes
# and buffers, as the flow's repair after the tree does.
repair_setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Power recovery
# Cells whose paths keep more than the margin of setup slack take a smaller
# size or a slower flavour, on the extracted parasitics. Every resized cell
# is routed again, which cost 5 to 7 ps of setup on 5,000 cells, so the
# leakage stage after the round may take its place (ECO_RECOVER_POWER 0).
if {$::env(ECO_RECOVER_POWER)} {
  ports_keep
  repair_timing -recover_power 100 -match_cell_footprint -setup_margin $::env(ECO_RECOVER_MARGIN)
  ports_free
}

# Against extracted wires the hold margin of the flow is no longer needed,
# and it would pad a thousand ends that meet hold narrowly.
global_route -start_incremental

# scan_en is constant under the functional case analysis, and the repair
# passes over constant nets, while sign-off holds its slew in both modes.
# The case is lifted for the design repair.
unset_case_analysis [get_ports scan_en]
ports_keep
repair_design_helper
ports_free
set_case_analysis 0 [get_ports scan_en]
repair_hold eco -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Pads on the pixel input paths took up to 25 ps of setup there in the
# portrait trial, so setup is mended once more around them.
if {$::env(ECO_SETUP_AFTER_HOLD)} {
  repair_setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  pads_to_hold_cells
}

# Only new and resized cells move: the others are locked while the placement
# is made legal.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $before($name) 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, moved or resized cell are routed again.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, moved or resized, [dict size $touched] nets to route again"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -mode func $::env(RESULTS_DIR)/6_1_fill.sdc
