# ==============================================================================
# power_groups.tcl          power of one encoder lane by group
# ==============================================================================

# The design, the libraries and the activity are loaded by the power report,
# which also writes the run's figures to POWER_OUT.
source [file join [file dirname [info script]] power_report.tcl]

set lane       [expr {[info exists ::env(POWER_LANE)] ? $::env(POWER_LANE) : "u_lane0"}]
set groups_out [need POWER_GROUPS_OUT]
if {![regexp {^u_lane(\d+)$} $lane -> lane_index]} {
  error "power_groups: lane '$lane' is not u_laneN"
}
interp recursionlimit {} 20000

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Bit g of a cone mask stands for group g. Two more bits mark a cone that
# leaves the lane and a cone that reaches a clock pin.
set group_names {
  "shift compares"
  "word registers"
  "window"
  "packer"
  "dictionary valid flags"
  "clock tree"
  "other"
  "shared by groups"
}
set group_list {0 1 2 3 4 5 6 7}
lassign $group_list compare word window packer valid clock other shared
set group_bits [expr {(1 << $shared) - 1}]
set outside    [expr {1 << 8}]
set clock_pin  [expr {1 << 9}]

proc single_group {mask} {
  set bits [expr {$mask & $::group_bits}]
  if {$bits == 0 || ($bits & ($bits - 1)) != 0} {
    return ""
  }
  set group 0
  while {$bits > 1} {
    set bits [expr {$bits >> 1}]
    incr group
  }
  return $group
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set object_of  [dict create]
set kind_of    [dict create]
set memory_ref [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref  [get_property $cell ref_name]
  if {![dict exists $memory_ref $ref]} {
    dict set memory_ref $ref [get_property [lindex [get_lib_cells */$ref] 0] is_memory]
  }
  if {[dict get $memory_ref $ref]} {
    set kind macro
  } elseif {[string match ICG* $ref]} {
    set kind gate
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $ref]} {
    set kind flop
  } else {
    set kind logic
  }
  dict set object_of $name $cell
  dict set kind_of $name $kind
}

# Flops and macros belong to the lane by name, every other cell by its cone.
# The lane's registers of the pixel input handshake run on the encoder clock
# and count with the encoder.
set lane_pattern "^${lane}\\.(u_enc\\.|u_enc_hist\\.|u_enc_dict\\.|pix_enc_)"

# The bit ranges of e3 and parked follow result_t in the encoder. Its low
# 4 + 2 * SHIFTS bits are the compare results and its top 128 bits the word,
# so its width gives SHIFTS.
set e3_top -1
dict for {name kind} $kind_of {
  if {$kind eq "flop" && [regexp "^${lane}\\.u_enc\\.e3\\\[(\\d+)\\\]" $name -> bit]} {
    set e3_top [expr {max($e3_top, $bit)}]
  }
}
set shifts [expr {($e3_top - 145) / 2}]
if {$e3_top < 0 || ($e3_top - 145) % 2 != 0 || $shifts < 8 || $shifts > 32} {
  error "power_groups: e3 of $lane ends at bit $e3_top, which fits no SHIFTS from 8 to 32"
}

# Each pattern must match at least one flop of the lane. Where a bit range is
# given, the first field of the pattern is the bit.
set patterns [list \
  $compare "e3 and parked compare results" {u_enc\.(?:e3|parked)\[(\d+)\]} 0 [expr {3 + 2 * $shifts}] \
  $compare "e2_zero flags"                 {u_enc\.e2_zero_(?:low|mid|high)\$}   {} {} \
  $word    "port_data"                     {u_enc\.port_data\[}                 {} {} \
  $word    "queue_first"                   {u_enc\.queue_first\[}               {} {} \
  $word    "queue_second"                  {u_enc\.queue_second\[}              {} {} \
  $word    "e1"                            {u_enc\.e1\[}                        {} {} \
  $word    "e2_word"                       {u_enc\.e2_word\[}                   {} {} \
  $word    "e3 and parked words"           {u_enc\.(?:e3|parked)\[(\d+)\]} [expr {18 + 2 * $shifts}] $e3_top \
  $window  "window"                        {u_enc\.u_match\.window\[}          {} {} \
  $window  "window pointer"                {u_enc\.u_match\.newest\[}          {} {} \
  $packer  "packer"                        {u_enc\.u_packer\.}                  {} {} \
  $valid   "entry valid flags"             {u_enc_dict\.entry_valid\[}          {} {} \
  $valid   "read valid flag"               {u_enc_dict\.read_valid\$}           {} {} \
]

proc flop_group {name} {
  foreach {group label pattern low high} $::patterns {
    if {[regexp "^${::lane}\\.$pattern" $name -> bit]} {
      if {$low ne "" && ($bit < $low || $bit > $high)} {
        continue
      }
      dict incr ::pattern_hits $label
      return $group
    }
  }
  return $::other
}

set pattern_hits [dict create]
set group_of [dict create]
dict for {name kind} $kind_of {
  if {$kind eq "flop" || $kind eq "macro"} {
    if {![regexp $lane_pattern $name]} {
      dict set group_of $name outside
    } elseif {$kind eq "flop"} {
      dict set group_of $name [flop_group $name]
    } else {
      dict set group_of $name macro
    }
  }
}

foreach {group label pattern low high} $patterns {
  if {![dict exists $pattern_hits $label]} {
    error "power_groups: no flop of $lane matches the [lindex $group_names $group] pattern '$label'"
  }
}
set lane_macros [dict size [dict filter $group_of value macro]]
if {$lane_macros != 3} {
  error "power_groups: $lane has $lane_macros encoder macros, not 3"
}

# ------------------------------------------------------------------------------
# Output cones
# ------------------------------------------------------------------------------

# A cone runs forward from a cell's outputs to the first flop, clock gate,
# macro pin or port. A gate's enable pins take the group of the gate, and a
# clock gate belongs to the group of the flops that it drives when they are
# all of one group, and to the clock tree otherwise.
set net_mask  [dict create]
set cell_mask [dict create]
set clock_pin_names {CLK clk rclk wclk}

proc port_mask {port} {
  set name [get_full_name $port]
  if {[string match "lnk_enc${::lane_index}_*" $name]} {
    return [expr {1 << $::packer}]
  }
  if {[string match "pix_enc${::lane_index}_*" $name]} {
    return [expr {1 << $::other}]
  }
  return $::outside
}

proc owner_mask {name} {
  set group [dict get $::group_of $name]
  if {$group eq "outside"} {
    return $::outside
  }
  if {$group eq "macro"} {
    return [expr {1 << $::other}]
  }
  return [expr {1 << $group}]
}

proc gate_group {name} {
  if {[dict exists $::group_of $name]} {
    return [dict get $::group_of $name]
  }
  set mask [cell_mask $name]
  set group [single_group $mask]
  if {$mask & $::outside} {
    set group [expr {$mask & $::group_bits ? "boundary" : "outside"}]
  } elseif {$group eq "" || $group == $::other} {
    set group $::clock
  }
  dict set ::group_of $name $group
  return $group
}

proc load_mask {pin_name} {
  set slash [string last / $pin_name]
  set name  [string range $pin_name 0 [expr {$slash - 1}]]
  set port  [string range $pin_name [expr {$slash + 1}] end]
  set kind  [dict get $::kind_of $name]
  set is_clock [expr {[lsearch -exact $::clock_pin_names [regsub {\[.*} $port {}]] >= 0}]
  switch $kind {
    flop - macro {
      set mask [owner_mask $name]
      return [expr {$is_clock ? $mask | $::clock_pin : $mask}]
    }
    gate {
      set group [gate_group $name]
      set mask [expr {[string is integer $group] ? 1 << $group : $::outside}]
      return [expr {$is_clock ? $mask | $::clock_pin : $mask}]
    }
  }
  return [cell_mask $name]
}

proc net_mask {net} {
  set key [get_full_name $net]
  if {[dict exists $::net_mask $key]} {
    return [dict get $::net_mask $key]
  }
  dict set ::net_mask $key 0
  set mask 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set mask [expr {$mask | [load_mask [get_full_name $pin]]}]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      set mask [expr {$mask | [port_mask $port]}]
    }
  }
  dict set ::net_mask $key $mask
  return $mask
}

proc cell_mask {name} {
  if {[dict exists $::cell_mask $name]} {
    return [dict get $::cell_mask $name]
  }
  dict set ::cell_mask $name 0
  set mask 0
  foreach pin [get_pins -of_objects [dict get $::object_of $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set mask [expr {$mask | [net_mask $net]}]
    }
  }
  dict set ::cell_mask $name $mask
  return $mask
}

# A cell whose cone also leaves the lane is shared with the block and is
# not counted. A cell whose cone reaches several groups of the lane goes to
# a row of its own, since giving it to one of them would favour that group.
dict for {name kind} $kind_of {
  if {$kind eq "gate"} {
    gate_group $name
  } elseif {$kind eq "logic"} {
    set mask [cell_mask $name]
    set group [single_group $mask]
    if {$mask & $outside} {
      dict set group_of $name [expr {$mask & $group_bits ? "boundary" : "outside"}]
    } elseif {($mask & ($group_bits | $clock_pin)) == 0} {
      dict set group_of $name outside
    } elseif {$mask & $clock_pin} {
      dict set group_of $name $clock
    } elseif {$group eq ""} {
      dict set group_of $name $shared
    } else {
      dict set group_of $name $group
    }
  }
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

set rows [dict create]
foreach group [concat $group_list lane macro boundary] {
  dict set rows $group [dict create cells 0 flops 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0]
}

proc add_cell {group kind figures} {
  dict with ::rows $group {
    incr cells
    if {$kind eq "flop"} {
      incr flops
    }
    lassign $figures cell_internal cell_switching cell_leakage cell_total
    set internal  [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage   [expr {$leakage + $cell_leakage}]
    set total     [expr {$total + $cell_total}]
  }
}

set scene [sta::cmd_scene]
set design_cells 0.0
set shared_power [dict create]
set shared_cells [dict create]
dict for {name group} $group_of {
  set kind [dict get $kind_of $name]
  set figures [sta::instance_power [dict get $object_of $name] $scene]
  if {[llength $figures] != 4} {
    error "power_groups: the timer gave '$figures' as the power of $name"
  }
  if {$kind ne "macro"} {
    set design_cells [expr {$design_cells + [lindex $figures 3]}]
  }
  if {$group eq "outside"} {
    continue
  }
  add_cell $group $kind $figures
  if {$group ne "macro" && $group ne "boundary"} {
    add_cell lane $kind $figures
  }
  if {$group eq $shared} {
    set bits [expr {[cell_mask $name] & $group_bits}]
    if {![dict exists $shared_power $bits]} {
      dict set shared_power $bits 0.0
    }
    dict set shared_power $bits [expr {[dict get $shared_power $bits] + [lindex $figures 3]}]
    dict incr shared_cells $bits
  }
}
if {[dict size $group_of] != [dict size $kind_of]} {
  error "power_groups: [expr {[dict size $kind_of] - [dict size $group_of]}] cells have no group"
}

# The cells' own figures must add up to the standard-cell power of the run,
# and the groups to the lane.
set std_cell_w [expr {[dict get $power std_cell_mw] / 1000.0}]
if {abs($design_cells - $std_cell_w) > 1e-3 * $std_cell_w} {
  error [format "power_groups: the cells add up to %.4f mW, the design to %.4f mW" \
    [expr {1000.0 * $design_cells}] [expr {1000.0 * $std_cell_w}]]
}

set lane_total [dict get $rows lane total]
set lane_cells [dict get $rows lane cells]
set group_total 0.0
set group_cells 0
foreach group $group_list {
  set group_total [expr {$group_total + [dict get $rows $group total]}]
  incr group_cells [dict get $rows $group cells]
}
if {$group_cells != $lane_cells || abs($group_total - $lane_total) > 1e-12 + 1e-6 * $lane_total} {
  error [format "power_groups: the groups hold %d cells and %.6f mW, the lane %d cells and %.6f mW" \
    $group_cells [expr {1000.0 * $group_total}] $lane_cells [expr {1000.0 * $lane_total}]]
}
if {$lane_total <= 0.0} {
  error "power_groups: the cells of $lane have no power"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc row {label values share} {
  dict with values {
    return [string trimright [format "%-30s %6d %6d %9.4f %9.4f %9.4f %9.4f %7s" $label $cells $flops \
      [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] \
      [expr {1000.0 * $total}] $share]]
  }
}

set rule [string repeat - 91]
set lines [list \
  "Standard cells of the $lane encoder at the typical corner, in mW" \
  "netlist     $netlist" \
  "parasitics  [expr {$spef eq "" ? "none" : $spef}]" \
  "activity    $saif, [format %.3f [expr {$duration * $unit / 1e-9}]] ns" \
  "SHIFTS      $shifts" \
  "" \
  [format "%-30s %6s %6s %9s %9s %9s %9s %7s" group cells flops internal switching leakage total share] \
  $rule]
foreach group $group_list {
  set share [format %.1f%% [expr {100.0 * [dict get $rows $group total] / $lane_total}]]
  lappend lines [row [lindex $group_names $group] [dict get $rows $group] $share]
}
lappend lines $rule [row "lane total" [dict get $rows lane] 100.0%] ""
lappend lines [row "cells shared with the block" [dict get $rows boundary] ""]
lappend lines [row "macros, not in the total" [dict get $rows macro] ""]
foreach name [lsort [dict keys [dict filter $group_of value macro]]] {
  set figures [sta::instance_power [dict get $object_of $name] $scene]
  lappend lines [format "  %-34s %9.4f mW, of which leakage %.4f mW" $name \
    [expr {1000.0 * [lindex $figures 3]}] [expr {1000.0 * [lindex $figures 2]}]]
}

# Largest mixes of groups among the shared cells
lappend lines ""
set mixes [lsort -real -decreasing -stride 2 -index 1 $shared_power]
foreach {bits total} [lrange $mixes 0 7] {
  set names [lmap group $group_list {expr {$bits & (1 << $group) ? [lindex $group_names $group] : [continue]}}]
  lappend lines [format "shared by %-52s %6d cells %8.4f mW" [join $names " + "] \
    [dict get $shared_cells $bits] [expr {1000.0 * $total}]]
}
lappend lines "" [format "PASS  the groups add up to the lane's %d cells, %.4f mW" $lane_cells [expr {1000.0 * $lane_total}]]

set report [open $groups_out w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
