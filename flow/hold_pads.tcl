# ==============================================================================
# hold_pads.tcl                 hold cells for hold repair only
# ==============================================================================

# The kit's hold cells stay barred with the rest of DONT_USE_CELLS and are
# freed only while hold is repaired. Freed for every repair in release 1.7,
# placement's and the setup repairs took them as small repeaters and sizes
# (935 in the landscape placement).
set ::hold_cells $::env(HOLD_CELLS)

source $::env(FLOW_TOOL_HOOKS)

# The cells that drive output ports, and the port nets, are left alone by
# every repair after placement. Resized to HB1xp67 or replaced by a pad in
# hold repair, an output allows a quarter of BUFx2's load (23.04 fF against
# 92.16 fF), and sized down to INVx1 by a setup repair half of it, so hold
# and setup are mended ahead of the port cell instead.
proc output_ports {} {
  set ::output_cells {}
  set ::output_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    lappend ::output_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ::output_cells [[$iterm getInst] getName]
      }
    }
  }
  set ::output_cells [lsort -unique $::output_cells]
  set ::output_nets [lsort -unique $::output_nets]
}

# Pads that the setup call inserted as buffers become hold cells of the same
# flavour where the path keeps the setup margin: HB1xp67 has about 30% less
# area than BUFx2 and more delay at the fast corner.
proc pads_to_hold_cells {} {
  set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set swapped 0
  set kept 0
  output_ports
  array unset driving
  foreach name $::output_cells {
    set driving($name) 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [info exists driving($name)]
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

proc ports_keep {} {
  output_ports
  set_dont_touch [get_cells $::output_cells]
  set_dont_touch [get_nets $::output_nets]
}

proc ports_free {} {
  unset_dont_touch [get_cells $::output_cells]
  unset_dont_touch [get_nets $::output_nets]
}

proc hold_repair_start {} {
  unset_dont_use $::hold_cells
}

proc hold_repair_end {} {
  pads_to_hold_cells
  set_dont_use $::hold_cells
}

proc repair_setup {args} {
  ports_keep
  repair_timing -setup {*}$args
  ports_free
}

proc repair_hold {stage args} {
  ports_keep
  hold_repair_start
  repair_timing -hold {*}$args {*}[tool_hold_options $stage]
  hold_repair_end
  ports_free
}

# The flow's repair step mends setup and hold in one call, so it is split in two.
# The setup call also pads ends that its own moves push under the hold
# margin, with the buffers that it may use.
if {[info procs flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper

  proc repair_timing_helper {args} {
    ports_keep
    flow_repair_timing_helper -setup {*}$args
    hold_repair_start
    flow_repair_timing_helper -hold {*}$args {*}[tool_hold_options $::hold_stage]
    hold_repair_end
    ports_free
  }
}
