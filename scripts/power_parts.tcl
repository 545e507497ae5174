# ==============================================================================
# power_parts.tcl           clock network power by part
# ==============================================================================

# The parasitics and the power report of the same run are needed as well.
# They are checked before the design is loaded, which takes minutes.
foreach name {POWER_SPEF POWER_REFERENCE POWER_PARTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_parts: $name is not set"
  }
}
foreach name {POWER_SPEF POWER_REFERENCE} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "power_parts: $name file '$::env($name)' is missing or empty"
  }
}

# The design, the libraries and the activity are loaded by the power report,
# which also writes the run's figures to POWER_OUT.
source [file join [file dirname [info script]] power_report.tcl]

set parts_out $::env(POWER_PARTS_OUT)
set scene     [sta::cmd_scene]

# ------------------------------------------------------------------------------
# Power report of the run
# ------------------------------------------------------------------------------

set reference [dict create]
set handle [open $::env(POWER_REFERENCE)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+(\S.*)$} $line -> key value]} {
    dict set reference $key $value
  }
}
close $handle
foreach key {clock_total_mw std_cell_mw clk_period_ns} {
  if {![dict exists $reference $key] || ![string is double -strict [dict get $reference $key]]} {
    error "power_parts: $::env(POWER_REFERENCE) gives no $key"
  }
}
if {abs([dict get $reference clk_period_ns] - $clk_period_ns) > 1e-4} {
  error [format "power_parts: %s was made at clk %.4f ns, %s gives %.4f ns" $::env(POWER_REFERENCE) \
    [dict get $reference clk_period_ns] $sdc $clk_period_ns]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# A cell belongs to the clock network when every output carries a clock, as
# the timer's clock group counts it. Flops are the kit's scan and plain flops.
set memory_ref [dict create]
set kind_of    [dict create]
set object_of  [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref  [get_property $cell ref_name]
  if {![dict exists $memory_ref $ref]} {
    dict set memory_ref $ref [get_property [lindex [get_lib_cells */$ref] 0] is_memory]
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clocked [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }
  if {[dict get $memory_ref $ref]} {
    set kind macro
  } elseif {$clocked} {
    if {[regexp {^u_gate_(enc|dec)[01]\.u_icg$} $name]} {
      set kind root_gate
    } elseif {[string match ICG* $ref]} {
      set kind gate
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $ref]} {
      set kind buffer
    } else {
      error "power_parts: $name ($ref) drives only clocks but is no buffer, inverter or clock gate"
    }
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $ref]} {
    set kind flop
  } else {
    set kind logic
  }
  dict set kind_of $name $kind
  dict set object_of $name $cell
}

proc cell_of_pin {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc cell_figures {name} {
  set figures [sta::instance_power [dict get $::object_of $name] $::scene]
  if {[llength $figures] != 4} {
    error "power_parts: the timer gave '$figures' as the power of $name"
  }
  return $figures
}

proc output_nets {name} {
  set nets {}
  foreach pin [get_pins -of_objects [dict get $::object_of $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Clock nets by domain
# ------------------------------------------------------------------------------

# Each clock port's tree is walked through the clock cells. A clock cell that
# neither walk reaches means a clock that this script does not know.
set domain_of_cell [dict create]
set domain_of_net  [dict create]
set net_object     [dict create]
foreach port {clk ring_clk} {
  set queue [list [get_nets $port]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $domain_of_net $net_name]} {
      continue
    }
    dict set domain_of_net $net_name $port
    dict set net_object $net_name $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [cell_of_pin $pin]
      if {[dict get $kind_of $cell] in {buffer gate root_gate}} {
        dict set domain_of_cell $cell $port
        lappend queue {*}[output_nets $cell]
      }
    }
  }
}
dict for {name kind} $kind_of {
  if {$kind in {buffer gate root_gate} && ![dict exists $domain_of_cell $name]} {
    error "power_parts: clock cell $name is reached from neither clk nor ring_clk"
  }
}
if {[llength [dict keys [dict filter $kind_of value root_gate]]] != 4} {
  error "power_parts: found [llength [dict keys [dict filter $kind_of value root_gate]]] root gates, not 4"
}

# The trunk runs from the clk port to the root gates' clock inputs.
set net_part [dict create]
foreach name [dict keys [dict filter $kind_of value root_gate]] {
  set net [get_nets -of_objects [get_pins $name/CLK]]
  while {1} {
    dict set net_part [get_full_name $net] trunk
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      break
    }
    set cell [cell_of_pin [lindex $drivers 0]]
    if {[dict get $kind_of $cell] ne "buffer"} {
      error "power_parts: the trunk to $name passes $cell, which is no buffer"
    }
    set net [get_nets -of_objects [get_pins -of_objects [dict get $object_of $cell] -filter "direction == input"]]
  }
}

# Below the trunk, a net that clocks a macro is a tap, one that clocks flops
# a leaf, and one that drives only clock cells a branch.
set mixed_taps 0
dict for {net_name port} $domain_of_net {
  if {$port eq "ring_clk"} {
    dict set net_part $net_name ring
    continue
  }
  if {[dict exists $net_part $net_name]} {
    continue
  }
  set flops 0
  set macros 0
  foreach pin [get_pins -quiet -of_objects [dict get $net_object $net_name] -filter "direction == input"] {
    switch [dict get $kind_of [cell_of_pin $pin]] {
      flop {
        incr flops
      }
      macro {
        incr macros
      }
    }
  }
  if {$macros > 0} {
    dict set net_part $net_name tap
    if {$flops > 0} {
      incr mixed_taps
    }
  } elseif {$flops > 0} {
    dict set net_part $net_name leaf
  } else {
    dict set net_part $net_name branch
  }
}

# ------------------------------------------------------------------------------
# Clock power by part
# ------------------------------------------------------------------------------

set parts {trunk branch leaf tap buffers gates root_gates clock_leakage ring}
foreach part $parts {
  dict set part_nets $part 0
  dict set part_cells $part 0
  dict set part_power $part 0.0
  dict set part_wire $part 0.0
}
proc add {part kind value} {
  dict incr ::part_$kind $part
  dict set ::part_power $part [expr {[dict get $::part_power $part] + $value}]
}

# A net's switching power is its driver's. The nets of the clock ports are
# driven from outside the block, so the timer gives them none. The wire's
# share of a net's switching is its share of the net's capacitance, and the
# rest is paid at the pins that the net drives.
set port_nets {}
dict for {net_name part} $net_part {
  set net [dict get $net_object $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    lappend port_nets $net_name
    add $part nets 0.0
    continue
  }
  lassign [cell_figures [cell_of_pin [lindex $drivers 0]]] internal switching
  add $part nets $switching
  set wire_share [expr {[sta::Net_wire_capacitance $net $scene max] / [sta::Net_capacitance $net $scene max]}]
  dict set part_wire $part [expr {[dict get $part_wire $part] + $wire_share * $switching}]
}

dict for {name port} $domain_of_cell {
  lassign [cell_figures $name] internal switching leakage
  if {$port eq "ring_clk"} {
    add ring cells [expr {$internal + $leakage}]
    continue
  }
  switch [dict get $kind_of $name] {
    buffer    { add buffers cells $internal }
    gate      { add gates cells $internal }
    root_gate { add root_gates cells $internal }
  }
  add clock_leakage cells $leakage
}

foreach part $parts {
  if {[dict get $part_power $part] <= 0.0 || [dict get $part_nets $part] + [dict get $part_cells $part] == 0} {
    error "power_parts: part '$part' is empty ([dict get $part_nets $part] nets,\
      [dict get $part_cells $part] cells, [dict get $part_power $part] W)"
  }
}

# The parts must add up to the timer's clock group, and that group must be
# the power report's for the same run. The timer sums its groups in single
# precision, so the cells' own figures add up to a slightly different total.
# The difference is largest for the standard cells' leakage (1e-3 of it was
# seen), which is summed beside the macros' far larger one.
set clock_group [expr {[dict get $power clock_total_mw] / 1000.0}]
set parts_sum [tcl::mathop::+ {*}[dict values $part_power]]
if {abs($parts_sum - $clock_group) > 1e-3 * $clock_group} {
  error [format "power_parts: the parts add up to %.6f mW, the clock group is %.6f mW" \
    [expr {1000.0 * $parts_sum}] [expr {1000.0 * $clock_group}]]
}
set mismatches {}
foreach key {clock_total_mw std_cell_mw} {
  set expected [dict get $reference $key]
  set difference [expr {100.0 * abs([dict get $power $key] - $expected) / max(1e-9, abs($expected))}]
  dict set difference_pct $key $difference
  if {$difference > 0.5} {
    lappend mismatches [format "%s is %.6f here and %.6f in %s (%.2f%%)" $key [dict get $power $key] \
      $expected $::env(POWER_REFERENCE) $difference]
  }
}
if {[llength $mismatches] > 0} {
  error "power_parts: [join $mismatches {; }]"
}

# ------------------------------------------------------------------------------
# Clock port nets
# ------------------------------------------------------------------------------

# Their switching is estimated as half C V squared times the transition
# density, with V squared taken from the cell-driven clock nets, on which the
# timer's own switching figure is known.
proc net_density {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    return [lindex [get_property $pin activity] 0]
  }
  error "power_parts: net [get_full_name $net] has no loads"
}

set known_switching 0.0
set known_load 0.0
dict for {net_name part} $net_part {
  set net [dict get $net_object $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    continue
  }
  lassign [cell_figures [cell_of_pin [lindex $drivers 0]]] internal switching
  set known_switching [expr {$known_switching + $switching}]
  set known_load [expr {$known_load + 0.5 * [sta::Net_capacitance $net $scene max] * [net_density $net]}]
}
set voltage_squared [expr {$known_switching / $known_load}]
set port_power 0.0
foreach net_name $port_nets {
  set net [dict get $net_object $net_name]
  set port_power [expr {$port_power + 0.5 * [sta::Net_capacitance $net $scene max] \
    * [net_density $net] * $voltage_squared}]
}

# ------------------------------------------------------------------------------
# Hold buffers and leakage by threshold voltage
# ------------------------------------------------------------------------------

set hold [dict create cells 0 internal 0.0 switching 0.0 leakage 0.0]
set flavours {R L SL}
foreach flavour $flavours {
  dict set flavour_cells $flavour 0
  dict set flavour_leakage $flavour 0.0
}
dict for {name kind} $kind_of {
  if {$kind eq "macro"} {
    continue
  }
  lassign [cell_figures $name] internal switching leakage
  if {[string match hold* $name]} {
    dict incr hold cells
    dict set hold internal [expr {[dict get $hold internal] + $internal}]
    dict set hold switching [expr {[dict get $hold switching] + $switching}]
    dict set hold leakage [expr {[dict get $hold leakage] + $leakage}]
  }
  set ref [get_property [dict get $object_of $name] ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
    error "power_parts: $name ($ref) has no threshold voltage suffix"
  }
  dict incr flavour_cells $flavour
  dict set flavour_leakage $flavour [expr {[dict get $flavour_leakage $flavour] + $leakage}]
}
set std_cell_leakage [expr {([dict get $power design_leakage_mw] - [dict get $power macro_leakage_mw]) / 1000.0}]
set flavour_sum [tcl::mathop::+ {*}[dict values $flavour_leakage]]
if {abs($flavour_sum - $std_cell_leakage) > 5e-3 * $std_cell_leakage} {
  error [format "power_parts: the flavours leak %.6f mW, the standard cells %.6f mW" \
    [expr {1000.0 * $flavour_sum}] [expr {1000.0 * $std_cell_leakage}]]
}

# ------------------------------------------------------------------------------
# Flops and their clock pins
# ------------------------------------------------------------------------------

set flops [dict keys [dict filter $kind_of value flop]]
set flop_internal 0.0
set flop_switching 0.0
foreach name $flops {
  lassign [cell_figures $name] internal switching
  set flop_internal [expr {$flop_internal + $internal}]
  set flop_switching [expr {$flop_switching + $switching}]
}
set sequential_internal [expr {[dict get $power sequential_internal_mw] / 1000.0}]
if {abs($flop_internal - $sequential_internal) > 1e-3 * $sequential_internal} {
  error [format "power_parts: the flops' internal power is %.6f mW, the sequential group's %.6f mW" \
    [expr {1000.0 * $flop_internal}] [expr {1000.0 * $sequential_internal}]]
}

# The share paid at the clock pin: every other pin of every flop is held
# still at its recorded duty, and the flops' internal power is read again.
# This leaves the clock pin's own tables under the recorded state and charges
# the clock-to-output arcs, which draw power only when the output changes, to
# the data. It runs last, since it changes the activity of the design.
# Every change of activity makes the timer propagate it afresh on the next
# read, so all duties are read before the first change.
set still_duty [dict create]
foreach name $flops {
  foreach pin [get_pins -of_objects [dict get $object_of $name]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      dict lappend still_duty [lindex [get_property $pin activity] 1] $pin
    }
  }
}
set still_pins 0
dict for {duty pins} $still_duty {
  set_power_activity -pins $pins -density 0.0 -duty $duty
  incr still_pins [llength $pins]
}
if {$still_pins < 3 * [llength $flops]} {
  error "power_parts: $still_pins data and output pins on [llength $flops] flops"
}
set clock_pin_internal 0.0
set still_switching 0.0
foreach name $flops {
  lassign [cell_figures $name] internal switching
  set clock_pin_internal [expr {$clock_pin_internal + $internal}]
  set still_switching [expr {$still_switching + $switching}]
}
if {$still_switching > 1e-3 * $flop_switching || $clock_pin_internal >= $flop_internal} {
  error [format "power_parts: holding the flops' pins left %.6f mW of their %.6f mW output switching\
    and %.6f mW of their %.6f mW internal power" [expr {1000.0 * $still_switching}] \
    [expr {1000.0 * $flop_switching}] [expr {1000.0 * $clock_pin_internal}] [expr {1000.0 * $flop_internal}]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc mw {watts} {
  return [format %.6f [expr {1000.0 * $watts}]]
}

set lines [list \
  netlist                  $netlist \
  activity                 $saif \
  parasitics               $spef \
  constraints              $sdc \
  reference                $::env(POWER_REFERENCE) \
  clk_period_ns            [format %.4f $clk_period_ns] \
  duration_ns              [format %.3f [expr {$duration * $unit / 1e-9}]] \
  clock_group_mw           [mw $clock_group] \
  reference_clock_mw       [dict get $reference clock_total_mw] \
  clock_difference_pct     [format %.4f [dict get $difference_pct clock_total_mw]] \
  std_cell_mw              [format %.6f [dict get $power std_cell_mw]] \
  reference_std_cell_mw    [dict get $reference std_cell_mw] \
  std_cell_difference_pct  [format %.4f [dict get $difference_pct std_cell_mw]] \
  parts_difference_pct     [format %.5f [expr {100.0 * ($parts_sum - $clock_group) / $clock_group}]] \
  leakage_difference_pct   [format %.5f [expr {100.0 * ($flavour_sum - $std_cell_leakage) / $std_cell_leakage}]]]
foreach part $parts {
  lappend lines part_${part}_nets [dict get $part_nets $part] part_${part}_cells [dict get $part_cells $part] \
    part_${part}_mw [mw [dict get $part_power $part]] part_${part}_wire_mw [mw [dict get $part_wire $part]]
}
lappend lines \
  mixed_tap_nets           $mixed_taps \
  port_nets                [llength $port_nets] \
  port_nets_mw             [mw $port_power] \
  clock_net_voltage        [format %.4f [expr {sqrt($voltage_squared)}]] \
  flops                    [llength $flops] \
  sequential_internal_mw   [mw $sequential_internal] \
  flop_internal_mw         [mw $flop_internal] \
  flop_clock_pin_mw        [mw $clock_pin_internal] \
  flop_data_mw             [mw [expr {$flop_internal - $clock_pin_internal}]] \
  hold_cells               [dict get $hold cells] \
  hold_internal_mw         [mw [dict get $hold internal]] \
  hold_switching_mw        [mw [dict get $hold switching]] \
  hold_leakage_mw          [mw [dict get $hold leakage]] \
  std_cell_leakage_mw      [mw $std_cell_leakage]
foreach flavour $flavours {
  lappend lines leakage_${flavour}_cells [dict get $flavour_cells $flavour] \
    leakage_${flavour}_mw [mw [dict get $flavour_leakage $flavour]]
}

set report [open $parts_out w]
foreach {key value} $lines {
  puts $report [format "%-26s %s" $key $value]
}
puts $report [format "PASS  %d parts add up to the clock group of %.6f mW" [llength $parts] [expr {1000.0 * $clock_group}]]
close $report
puts "power_parts: wrote $parts_out"
