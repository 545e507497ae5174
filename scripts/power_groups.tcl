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

# The bit ranges of e3 and parked follow result_t in the encoder: the compare
# results at the bottom (4 + SHIFTS bits, or 4 + 2 * SHIFTS where they carry
# the first match too), then 14 bits of index and flags, and the word, or its
# slot where the encoder has a word store, at the top. SHIFTS is the width of
# run_hot, and the number of slots that of the store's fill pointer.
set e3_top -1
set hot_top -1
set fill_top -1
dict for {name kind} $kind_of {
  if {$kind ne "flop"} {
    continue
  }
  if {[regexp "^${lane}\\.u_enc\\.e3\\\[(\\d+)\\\]" $name -> bit]} {
    set e3_top [expr {max($e3_top, $bit)}]
  } elseif {[regexp "^${lane}\\.u_enc\\.run_hot\\\[(\\d+)\\\]" $name -> bit]} {
    set hot_top [expr {max($hot_top, $bit)}]
  } elseif {[regexp "^${lane}\\.u_enc\\.u_store\\.fill\\\[(\\d+)\\\]" $name -> bit]} {
    set fill_top [expr {max($fill_top, $bit)}]
  }
}
set shifts [expr {$hot_top + 1}]
set layouts {}
foreach word_bits [lsort -unique [list 128 [expr {$fill_top + 1}]]] {
  foreach result_bits [list [expr {4 + $shifts}] [expr {4 + 2 * $shifts}]] {
    if {$word_bits > 0 && $word_bits + 14 + $result_bits == $e3_top + 1} {
      lappend layouts [list $word_bits $result_bits]
    }
  }
}
if {$shifts < 8 || $shifts > 32 || [llength $layouts] != 1} {
  error "power_groups: run_hot of $lane has $shifts bits and e3 ends at bit $e3_top, which fit no single layout of its fields"
}
lassign [lindex $layouts 0] word_bits result_bits

# Each pattern marked 1 must match at least one flop of the lane, and the
# word registers must match in either of their two forms. Where a bit range
# is given, the first field of the pattern is the bit.
set patterns [list \
  $compare "e3 and parked compare results" {u_enc\.(?:e3|parked)\[(\d+)\]} 0 [expr {$result_bits - 1}] 1 \
  $compare "e2_zero flags"                 {u_enc\.e2_zero_(?:low|mid|high)\$}   {} {} 1 \
  $word    "port_data"                     {u_enc\.port_data\[}                 {} {} 0 \
  $word    "queue_first"                   {u_enc\.queue_first\[}               {} {} 1 \
  $word    "queue_second"                  {u_enc\.queue_second\[}              {} {} 1 \
  $word    "e1"                            {u_enc\.e1\[}                        {} {} 1 \
  $word    "e2_word"                       {u_enc\.e2_word\[}                   {} {} 0 \
  $word    "e2_slot"                       {u_enc\.e2_slot\[}                   {} {} 0 \
  $word    "store slots"                   {u_enc\.u_store\.slot\[}            {} {} 0 \
  $word    "store fill pointer"            {u_enc\.u_store\.fill\[}            {} {} 0 \
  $word    "e3 and parked words"           {u_enc\.(?:e3|parked)\[(\d+)\]} [expr {$e3_top + 1 - $word_bits}] $e3_top 1 \
  $window  "window"                        {u_enc\.u_match\.window\[}          {} {} 1 \
  $window  "window pointer"                {u_enc\.u_match\.newest\[}          {} {} 1 \
  $packer  "packer"                        {u_enc\.u_packer\.}                  {} {} 1 \
  $valid   "entry valid flags"             {u_enc_dict\.entry_valid\[}          {} {} 1 \
  $valid   "read valid flag"               {u_enc_dict\.read_valid\$}           {} {} 1 \
]

proc flop_group {name} {
  foreach {group label pattern low high required} $::patterns {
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

foreach {group label pattern low high required} $patterns {
  if {$required && ![dict exists $pattern_hits $label]} {
    error "power_groups: no flop of $lane matches the [lindex $group_names $group] pattern '$label'"
  }
}
if {!([dict exists $pattern_hits port_data] && [dict exists $pattern_hits e2_word])
    && ![dict exists $pattern_hits "store slots"]} {
  error "power_groups: $lane has neither the word registers nor the word store of the encoder"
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
    if {$net ne "" && $net ne "NULL"} {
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
# Split of each group by kind
# ------------------------------------------------------------------------------

# For each group with flops: the flops' internal power paid at the clock pin
# (their internal power again with every other pin of theirs held still), the
# rest of their internal power, the switching of their outputs, the clock
# gates and clock buffers that serve them, shared by the count of flops that
# each serves, and the logic that the group's flops drive, where a cell driven
# by several sources goes to each in equal parts. Macro outputs and input
# ports count as sources of their own.
set flop_groups [list $compare $word $window $packer $valid $other]
set split [dict create]
foreach group [concat $flop_groups macro port] {
  dict set split $group [dict create clock_int 0.0 data_int 0.0 out_sw 0.0 clock_cells 0.0 driven 0.0]
}
proc split_add {group key value} {
  dict set ::split $group $key [expr {[dict get $::split $group $key] + $value}]
}

# Flops of the lane by group, with their full figures
set lane_flops [dict create]
dict for {name group} $group_of {
  if {[dict get $kind_of $name] eq "flop" && [lsearch -exact $flop_groups $group] >= 0} {
    dict set lane_flops $name $group
    lassign [sta::instance_power [dict get $object_of $name] $scene] internal switching
    split_add $group data_int $internal
    split_add $group out_sw $switching
  }
}

# Clock cells: every clock gate and every cell whose cone reaches a clock pin.
# Each one's leaf flops are counted through the cells of the tree.
set leaf_count [dict create]
proc clock_leaves {name} {
  if {[dict exists $::leaf_count $name]} {
    return [dict get $::leaf_count $name]
  }
  dict set ::leaf_count $name [dict create]
  set counts [dict create]
  foreach pin [get_pins -of_objects [dict get $::object_of $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      set slash [string last / $load_name]
      set cell [string range $load_name 0 [expr {$slash - 1}]]
      set port [regsub {\[.*} [string range $load_name [expr {$slash + 1}] end] {}]
      set kind [dict get $::kind_of $cell]
      if {$kind eq "flop" || $kind eq "macro"} {
        if {[lsearch -exact $::clock_pin_names $port] < 0} {
          continue
        }
        set key [expr {[dict exists $::lane_flops $cell] ? [dict get $::lane_flops $cell] : "elsewhere"}]
        dict incr counts $key
      } elseif {$kind eq "gate" || [dict get $::group_of $cell] eq $::clock} {
        dict for {key count} [clock_leaves $cell] {
          dict incr counts $key $count
        }
      }
    }
  }
  dict set ::leaf_count $name $counts
  return $counts
}

set clock_cell_count 0
set clock_cells_w 0.0
dict for {name kind} $kind_of {
  if {$kind ne "gate" && !($kind eq "logic" && [dict get $group_of $name] eq $clock)} {
    continue
  }
  set leaves [clock_leaves $name]
  set all 0
  dict for {key count} $leaves {
    incr all $count
  }
  if {$all == 0} {
    continue
  }
  set figures [sta::instance_power [dict get $object_of $name] $scene]
  set total [lindex $figures 3]
  dict for {key count} $leaves {
    if {$key ne "elsewhere"} {
      split_add $key clock_cells [expr {$total * $count / $all}]
    }
  }
  if {[dict exists $group_of $name] && [dict get $group_of $name] ne "outside"} {
    incr clock_cell_count
    set clock_cells_w [expr {$clock_cells_w + $total}]
  }
}

# Sources of each logic cell of the lane, through logic only
set source_of [dict create]
proc driver_sources {net} {
  set sources [dict create]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set pin_name [get_full_name $pin]
    set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    switch [dict get $::kind_of $cell] {
      flop {
        if {[dict exists $::lane_flops $cell]} {
          dict set sources [dict get $::lane_flops $cell] 1
        } else {
          dict set sources elsewhere 1
        }
      }
      macro {
        dict set sources macro 1
      }
      gate {
        dict set sources clock 1
      }
      default {
        foreach key [logic_sources $cell] {
          dict set sources $key 1
        }
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      dict set sources port 1
    }
  }
  return $sources
}

proc logic_sources {name} {
  if {[dict exists $::source_of $name]} {
    return [dict get $::source_of $name]
  }
  dict set ::source_of $name {}
  set sources [dict create]
  foreach pin [get_pins -of_objects [dict get $::object_of $name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      set sources [dict merge $sources [driver_sources $net]]
    }
  }
  dict set ::source_of $name [dict keys $sources]
  return [dict keys $sources]
}

set driven_cells 0
dict for {name group} $group_of {
  if {[dict get $kind_of $name] ne "logic" || $group eq "outside" || $group eq "boundary" || $group eq $clock} {
    continue
  }
  set sources [lsearch -all -inline -not -exact [logic_sources $name] clock]
  if {[llength $sources] == 0} {
    continue
  }
  incr driven_cells
  set total [lindex [sta::instance_power [dict get $object_of $name] $scene] 3]
  foreach key $sources {
    if {$key ne "elsewhere"} {
      split_add $key driven [expr {$total / [llength $sources]}]
    }
  }
}

# Internal power at the clock pin: every pin of the lane's flops but the
# clock pin held still, and their figures read again.
set still_pins {}
dict for {name group} $lane_flops {
  foreach pin [get_pins -of_objects [dict get $object_of $name]] {
    set port [regsub {\[.*} [get_property $pin lib_pin_name] {}]
    if {[lsearch -exact $clock_pin_names $port] < 0} {
      lappend still_pins $pin
    }
  }
}
if {[llength $still_pins] < 2 * [dict size $lane_flops]} {
  error "power_groups: [llength $still_pins] data and output pins on [dict size $lane_flops] flops"
}
set_power_activity -pins $still_pins -density 0.0 -duty 0.5
dict for {name group} $lane_flops {
  set clock_internal [lindex [sta::instance_power [dict get $object_of $name] $scene] 0]
  split_add $group clock_int $clock_internal
  split_add $group data_int [expr {-$clock_internal}]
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
lappend lines "" "Split by kind, in mW: the flops' internal power at the clock pin and the rest of it," \
  "the switching of their outputs, the clock gates and buffers that serve them (shared by" \
  "flops served), and the logic that they drive (shared by sources). Logic counts here and" \
  "in its cone's group above, so the columns do not add up to the table above." "" \
  [format "%-30s %9s %9s %9s %9s %9s %9s" group "clock pin" "data int" "outputs" "clock" "flops+clk" "driven"] \
  [string repeat - 91]
foreach group [concat $flop_groups macro port] {
  set label [expr {[string is integer $group] ? [lindex $group_names $group] : \
    [dict get {macro "macro outputs" port "input ports"} $group]}]
  dict with split $group {
    lappend lines [string trimright [format "%-30s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $label \
      [expr {1000.0 * $clock_int}] [expr {1000.0 * $data_int}] [expr {1000.0 * $out_sw}] \
      [expr {1000.0 * $clock_cells}] [expr {1000.0 * ($clock_int + $data_int + $out_sw + $clock_cells)}] \
      [expr {1000.0 * $driven}]]]
  }
}
set split_clock 0.0
foreach group $flop_groups {
  set split_clock [expr {$split_clock + [dict get $split $group clock_cells]}]
}
lappend lines [format "clock cells of the lane: %d, %.4f mW; shared out to its flops: %.4f mW" \
  $clock_cell_count [expr {1000.0 * $clock_cells_w}] [expr {1000.0 * $split_clock}]]
lappend lines [format "logic cells shared out by their sources: %d" $driven_cells]
lappend lines "" [format "PASS  the groups add up to the lane's %d cells, %.4f mW" $lane_cells [expr {1000.0 * $lane_total}]]

set report [open $groups_out w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
