# ==============================================================================
# hold_pads.tcl                 hold cells for hold repair only
# ==============================================================================

# The kit's hold cells stay barred with the rest of DONT_USE_CELLS and are
# freed only while hold is repaired. Freed for every repair in release 1.7,
# placement's and the setup repairs took them as small repeaters and sizes
# (935 in the landscape placement).
set ::hold_cells $::env(HOLD_CELLS)

source $::env(FLOW_TOOL_HOOKS)

# Pads that the setup call inserted as buffers become hold cells of the same
# flavour where the path keeps the setup margin: HB1xp67 has about 30% less
# area than BUFx2 and more delay at the fast corner.
proc pads_to_hold_cells {} {
  set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]
        || ![regexp {^BUFx2_ASAP7_75t(_SL|_L|_R)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack < $margin + 25.0} {
      incr kept
      continue
    }
    replace_cell $name HB1xp67_ASAP7_75t$flavour
    incr swapped
  }
  puts "Hold pads: $swapped buffers made hold cells, $kept kept for setup"
}

proc repair_hold {stage args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args {*}[tool_hold_options $stage]
  pads_to_hold_cells
  set_dont_use $::hold_cells
}

# The flow's repair step mends setup and hold in one call, so it is split in two.
# The setup call also pads ends that its own moves push under the hold
# margin, with the buffers that it may use.
if {[info procs flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper

  proc repair_timing_helper {args} {
    flow_repair_timing_helper -setup {*}$args
    unset_dont_use $::hold_cells
    flow_repair_timing_helper -hold {*}$args {*}[tool_hold_options $::hold_stage]
    pads_to_hold_cells
    set_dont_use $::hold_cells
  }
}
