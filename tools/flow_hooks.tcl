# ==============================================================================
# flow_hooks.tcl    router settings called from the layout hooks
# ==============================================================================

# Placement prices the registers' clock pins, and lines registers up along
# their clock, so that leaf nets come out shorter.
proc tool_place_settings {} {
  if {$::env(CLOCK_PLACEMENT_POWER) > 0} {
    set_opt_config -area_per_power $::env(CLOCK_PLACEMENT_POWER)
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder's options replace the flow's list. Without -no_timing the
# builder spends skew on data paths, and the gated branches of the four root
# gates then came out up to 22 ps apart.
proc tool_cts_settings {} {
  set options [list -max_skew $::env(CLOCK_SKEW_LIMIT) -apply_ndr $::env(CLOCK_NDR) \
    -buf_list $::env(CLOCK_BUFFERS)]
  if {!$::env(CLOCK_TIMING_DRIVEN)} {
    lappend options -no_timing
  }
  if {[info exists ::env(CLOCK_GATE_COPIES)] && $::env(CLOCK_GATE_COPIES)} {
    lappend options -clone_clock_gates
  }
  set ::env(CTS_ARGS) $options

  if {$::env(CLOCK_GATES_AS_LEAVES)} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [string match clockgate* [$inst getName]]} {
        lappend leaves [$inst getName]
      }
    }
    set_cts_config -leaf_gates $leaves
    puts "Clock gates as leaves of the tree: [llength $leaves]"
  }
}

# Even out the standing tree by skew alone, before the macro taps and repair
proc tool_cts_even {} {
  if {$::env(CLOCK_EVEN_SKEW) > 0} {
    repair_clock_tree -no_timing -max_skew $::env(CLOCK_EVEN_SKEW) -rounds $::env(CLOCK_EVEN_ROUNDS) -more_rounds
  }
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Options of a hold repair at one stage (tree, grt or eco). By default the
# repair also pads ends that meet their margin narrowly, which left padded
# ends of release 1.7 a median 33 ps above it. At the stages named in
# HOLD_MISSED_ONLY it pads only the ends that miss.
proc tool_hold_options {stage} {
  set options {}
  if {$stage in $::env(HOLD_MISSED_ONLY)} {
    lappend options -hold_missed_only
  }
  return $options
}

# ------------------------------------------------------------------------------
# Clock layers
# ------------------------------------------------------------------------------

# The router's clock range of set_routing_layers binds only the nets above
# the leaves, and its detailed route moves nets with timing to the layers
# that their slack asks, which put 1.5 mm of the landscape tree back on M7.
# Every net of the clock networks keeps to CLOCK_ROUTING_LAYERS instead.
proc tool_clock_layers {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets [get_nets -quiet [$net getName]]
    }
  }
  set_net_routing -layers $::env(CLOCK_ROUTING_LAYERS) $nets
  puts "Clock layers: [llength $nets] clock nets on $::env(CLOCK_ROUTING_LAYERS)"
}
