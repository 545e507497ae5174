# ==============================================================================
# hold_cells.tcl                hold cells by stage, role and slack
# ==============================================================================

namespace eval hold_cells {
  variable report ""
  variable failures {}

  proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 980 "$name is not set."
    }
    return $::env($name)
  }

  proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
  }

  proc need_file {file what} {
    if {![file readable $file] || [file size $file] == 0} {
      utl::error FLW 981 "$what $file is missing or empty."
    }
  }

  proc line {text} {
    variable report
    puts $report $text
    puts $text
  }

  proc title {text} {
    line ""
    line [string repeat = 78]
    line $text
    line [string repeat = 78]
  }

  # A section that finds nothing where it should is noted, the report is
  # finished, and the run then stops with an error.
  proc fail {text} {
    variable failures
    lappend failures $text
    line "FAIL $text"
  }

  proc plain {name} {
    string map {\\ {}} $name
  }

  proc is_hold_cell {master} {
    regexp {^HB[1-4]xp67_ASAP7_75t_} $master
  }

  proc is_pad {name} {
    string match hold* $name
  }

  proc ps {value} {
    expr {$value eq "" ? "-" : [format %.2f $value]}
  }

  proc bin {value width} {
    expr {int(floor($value / $width)) * $width}
  }

  proc count {name key} {
    upvar 1 $name counts
    expr {[info exists counts($key)] ? $counts($key) : 0}
  }

  # Worst slack and path through or to a pin, or empty
  proc worst {how pin delay corner} {
    set best ""
    foreach end [find_timing_paths $how $pin -path_delay $delay -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        fail "unreadable slack '$slack' at [get_full_name $pin]"
        continue
      }
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack $end]
      }
    }
    return $best
  }

  # Hold pads on a path, endpoint last: name, master and cell delay
  proc pads_on {end} {
    set pads {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![$pin is_top_level_port]} {
        set inst [get_full_name [$pin instance]]
        set port [get_name [$pin port]]
        if {$port eq "Y" && [is_pad [plain $inst]] && $previous ne ""} {
          set db_inst [[sta::sta_to_db_pin $pin] getInst]
          lappend pads [list [plain $inst] [[$db_inst getMaster] getName] \
            [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    return $pads
  }
}

set step [hold_cells::need HOLD_CELLS_STEP]
set database [hold_cells::need HOLD_CELLS_DATABASE]
hold_cells::need_file $database Database

# ------------------------------------------------------------------------------
# Instances of one stage
# ------------------------------------------------------------------------------

if {$step eq "list"} {
  set list_file [hold_cells::need HOLD_CELLS_LIST]
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    utl::error FLW 982 "Database $database holds no design."
  }
  set channel [open $list_file.part w]
  set written 0
  foreach inst [$block getInsts] {
    puts $channel "[hold_cells::plain [$inst getName]]\t[[$inst getMaster] getName]"
    incr written
  }
  close $channel
  if {$written == 0} {
    utl::error FLW 982 "Database $database has no instances."
  }
  file rename -force $list_file.part $list_file
  puts "hold_cells: $written instances of $database in $list_file"
  exit
}
if {$step ne "time"} {
  utl::error FLW 980 "HOLD_CELLS_STEP is '$step', not list or time."
}

# ------------------------------------------------------------------------------
# Inputs of the final database
# ------------------------------------------------------------------------------

set mode       [hold_cells::need HOLD_CELLS_MODE]
set spef       [hold_cells::need HOLD_CELLS_SPEF]
set netlist    [hold_cells::need HOLD_CELLS_NETLIST]
set out_dir    [hold_cells::need HOLD_CELLS_OUT]
set stages     [hold_cells::need HOLD_CELLS_STAGES]
set first_mode [hold_cells::optional HOLD_CELLS_FIRST]
hold_cells::need_file $spef Parasitics
hold_cells::need_file $netlist Netlist

# Stage lists in flow order: name=file, the final one last
set stage_names {}
foreach entry $stages {
  lassign [split $entry =] stage file
  hold_cells::need_file $file "Instance list of $stage"
  lappend stage_names $stage
  set stage_file($stage) $file
}
set final_stage [lindex $stage_names end]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# The constraints find the mean clock arrival on the routed tree, and a load
# that they set is timed right only once the parasitics are read again.
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$pass eq "tree"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_CONSTRAINTS)
  }
}
set corners [lmap scene [sta::scenes] {$scene name}]
foreach corner {slow fast} {
  if {$corner ni $corners} {
    utl::error FLW 983 "No $corner corner: the libraries give [join $corners {, }]."
  }
}

file mkdir $out_dir
set hold_cells::report [open $out_dir/hold_cells_$mode.rpt w]
set block [ord::get_db_block]
hold_cells::line "database    $database"
hold_cells::line "parasitics  $spef"
hold_cells::line "constraints $::env(FLOW_CONSTRAINTS)"
hold_cells::line "mode        $mode"

# ------------------------------------------------------------------------------
# Stage of each hold cell
# ------------------------------------------------------------------------------

hold_cells::title "Hold cells by stage and role"

# Masters of every instance at every stage
foreach stage $stage_names {
  set channel [open $stage_file($stage) r]
  set lines 0
  while {[gets $channel text] >= 0} {
    lassign [split $text \t] name master
    set master_at($stage,$name) $master
    incr lines
  }
  close $channel
  if {$lines == 0} {
    utl::error FLW 981 "Instance list of $stage $stage_file($stage) is empty."
  }
  set stage_size($stage) $lines
}

# The stage that put a cell in place as it stands: the first of the last
# unbroken run of stages in which it has a hold cell master (or, for hold
# pads of other masters, in which it exists).
proc origin_of {name} {
  global stage_names master_at
  set origin ""
  set previous 0
  foreach stage $stage_names {
    set master [expr {[info exists master_at($stage,$name)] ? $master_at($stage,$name) : ""}]
    set kept [expr {$master ne "" && ([hold_cells::is_hold_cell $master] || [hold_cells::is_pad $name])}]
    if {$kept && !$previous} {
      set origin $stage
      set before [expr {[info exists last_master] ? $last_master : ""}]
      set how [expr {$before eq "" ? "inserted" : "resized from [regsub {_ASAP7_75t_.*$} $before {}]"}]
    }
    if {!$kept} {
      set origin ""
    }
    set previous $kept
    set last_master $master
  }
  if {$origin eq ""} {
    return {}
  }
  return [list $origin $how]
}

proc role_of {name how} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[hold_cells::is_pad $name]} {
    return "hold pad"
  }
  if {[string match resized* $how]} {
    return "resized"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffer"
  }
  if {[regexp {^(rebuffer|split|clone|gain)} $name]} {
    return "setup repeater"
  }
  if {[regexp {^(wire|max_length|max_cap|fanout|slew|load)} $name]} {
    return "design repeater"
  }
  return other
}

# Hold cells of the final netlist as written, against the database
set netlist_cells 0
set channel [open $netlist r]
while {[gets $channel text] >= 0} {
  if {[regexp {^\s*HB[1-4]xp67_ASAP7_75t_[A-Z]+\s} $text]} {
    incr netlist_cells
  }
}
close $channel

set cells {}
foreach inst [$block getInsts] {
  if {[hold_cells::is_hold_cell [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
hold_cells::line [format "%-40s %8d" "hold cells in the final netlist" $netlist_cells]
hold_cells::line [format "%-40s %8d" "hold cells in the final database" [llength $cells]]
if {[llength $cells] == 0 || [llength $cells] != $netlist_cells} {
  hold_cells::fail "the database gives [llength $cells] hold cells and the netlist $netlist_cells"
}

array set cell_stage {}
array set cell_role {}
array set cell_how {}
array set by_stage_role {}
array set by_name_prefix {}
foreach inst $cells {
  set name [hold_cells::plain [$inst getName]]
  set origin [origin_of $name]
  if {$origin eq ""} {
    hold_cells::fail "hold cell $name is not in the instance list of $final_stage"
    continue
  }
  lassign $origin stage how
  set role [role_of $name $how]
  set cell_stage($name) $stage
  set cell_role($name) $role
  set cell_how($name) $how
  set master [regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}]
  incr by_stage_role($stage|$role|$master)
  incr by_name_prefix([regsub {[0-9_]+$} [regsub {^([A-Za-z_]+?)_?[0-9].*$} $name {\1}] {}]|$role)
}

hold_cells::line ""
hold_cells::line "Hold cells of the final database by the stage that inserted them or last"
hold_cells::line "resized them to a hold cell, role and master"
hold_cells::line [format "%-20s %-16s %-20s %7s" stage role master cells]
foreach stage $stage_names {
  foreach key [lsort [array names by_stage_role "$stage|*"]] {
    lassign [split $key |] - role master
    hold_cells::line [format "%-20s %-16s %-20s %7d" $stage $role $master $by_stage_role($key)]
  }
}

hold_cells::line ""
hold_cells::line [format "%-28s %-16s %7s" "name prefix" role cells]
foreach key [lsort [array names by_name_prefix]] {
  lassign [split $key |] prefix role
  hold_cells::line [format "%-28s %-16s %7d" $prefix $role $by_name_prefix($key)]
}

array set resized_from {}
foreach name [array names cell_how] {
  if {[string match resized* $cell_how($name)]} {
    incr resized_from($cell_stage($name)|[lindex $cell_how($name) end])
  }
}
hold_cells::line ""
hold_cells::line [format "%-20s %-24s %7s" "resized at" from cells]
if {[array size resized_from] == 0} {
  hold_cells::line [format "%-20s %-24s %7d" none - 0]
}
foreach key [lsort [array names resized_from]] {
  lassign [split $key |] stage from
  hold_cells::line [format "%-20s %-24s %7d" $stage $from $resized_from($key)]
}

# Hold cells of an earlier stage that are gone, or no longer hold cells, at
# the next stage
array set removed {}
set previous_stage ""
foreach stage $stage_names {
  if {$previous_stage ne ""} {
    foreach key [array names master_at "$previous_stage,*"] {
      if {![hold_cells::is_hold_cell $master_at($key)]} {
        continue
      }
      set name [string range $key [string length "$previous_stage,"] end]
      if {![info exists master_at($stage,$name)]} {
        incr removed($stage|removed)
      } elseif {![hold_cells::is_hold_cell $master_at($stage,$name)]} {
        incr removed($stage|resized_away)
      }
    }
  }
  set previous_stage $stage
}
hold_cells::line ""
hold_cells::line [format "%-20s %8s %8s %10s %10s" stage instances "hold cells" removed "resized away"]
foreach stage $stage_names {
  set held 0
  foreach key [array names master_at "$stage,*"] {
    if {[hold_cells::is_hold_cell $master_at($key)]} {
      incr held
    }
  }
  hold_cells::line [format "%-20s %8d %8d %10d %10d" $stage $stage_size($stage) $held \
    [hold_cells::count removed "$stage|removed"] [hold_cells::count removed "$stage|resized_away"]]
}

# ------------------------------------------------------------------------------
# Slack through each hold cell
# ------------------------------------------------------------------------------

hold_cells::title "Slack through each hold cell, $mode mode"

set table [open $out_dir/cells_$mode.tsv w]
puts $table [join {cell master stage role setup_slow hold_fast hold_slow} \t]
array set setup_bins {}
set timed 0
set untimed 0
foreach inst $cells {
  set name [hold_cells::plain [$inst getName]]
  if {![info exists cell_role($name)]} {
    continue
  }
  set pin [sta::db_to_sta_pin [$inst findITerm Y]]
  set setup ""
  if {$mode eq "func"} {
    set setup [lindex [hold_cells::worst -through $pin max slow] 0]
  }
  set hold_fast [lindex [hold_cells::worst -through $pin min fast] 0]
  set hold_slow [lindex [hold_cells::worst -through $pin min slow] 0]
  if {$hold_fast eq "" && $setup eq ""} {
    incr untimed
    incr untimed_role($cell_role($name))
  } else {
    incr timed
  }
  if {$setup ne ""} {
    incr setup_bins($cell_role($name)|[expr {min([hold_cells::bin [expr {$setup}] 10], 200)}])
  }
  puts $table [join [list $name [[$inst getMaster] getName] $cell_stage($name) $cell_role($name) \
    [hold_cells::ps $setup] [hold_cells::ps $hold_fast] [hold_cells::ps $hold_slow]] \t]
}
close $table
hold_cells::line [format "%-40s %8d" "hold cells timed" $timed]
hold_cells::line [format "%-40s %8d" "hold cells on no timed path" $untimed]
foreach role [lsort [array names untimed_role]] {
  hold_cells::line [format "    %-36s %8d" $role $untimed_role($role)]
}
if {$timed == 0} {
  hold_cells::fail "no path through any of [llength $cells] hold cells"
}

if {$mode eq "func"} {
  hold_cells::line ""
  hold_cells::line "Worst setup slack at the slow corner through each hold cell, 10 ps bins"
  hold_cells::line "(lower edge, 200 collects the rest)"
  set roles [lsort -unique [lmap key [array names setup_bins] {lindex [split $key |] 0}]]
  set header [format "%-10s" "slack ps"]
  foreach role $roles {
    append header [format " %15s" $role]
  }
  hold_cells::line $header
  set edges [lsort -integer -unique [lmap key [array names setup_bins] {lindex [split $key |] 1}]]
  if {[llength $edges] == 0} {
    hold_cells::fail "no setup path at the slow corner through any hold cell"
  } else {
    for {set edge [lindex $edges 0]} {$edge <= [lindex $edges end]} {incr edge 10} {
      set row [format "%-10s" $edge]
      foreach role $roles {
        append row [format " %15d" [hold_cells::count setup_bins $role|$edge]]
      }
      hold_cells::line $row
    }
  }
}

# ------------------------------------------------------------------------------
# Padded endpoints
# ------------------------------------------------------------------------------

hold_cells::title "Hold surplus of padded paths, $mode mode"

# Endpoints behind each hold pad, walking forward through buffers, inverters
# and hold cells only
set pads {}
foreach inst [$block getInsts] {
  set name [hold_cells::plain [$inst getName]]
  if {[hold_cells::is_pad $name] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
hold_cells::line [format "%-40s %8d" "hold pads (hold*)" [llength $pads]]

array set endpoint_pads {}
array set pad_endpoints {}
foreach inst $pads {
  set pad [hold_cells::plain [$inst getName]]
  set queue [list [[$inst findITerm Y] getNet]]
  array unset visited
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [info exists visited([$net getId])]} {
      continue
    }
    set visited([$net getId]) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoint_pads([$bterm getName]) $pad
        lappend pad_endpoints($pad) [$bterm getName]
        set endpoint_pin([$bterm getName]) [sta::find_pin [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {![$master isSequential] && ![$master isBlock]
          && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend queue [[$load findITerm Y] getNet]
        continue
      }
      set endpoint "[hold_cells::plain [$load getName]]/[[$iterm getMTerm] getName]"
      lappend endpoint_pads($endpoint) $pad
      lappend pad_endpoints($pad) $endpoint
      set endpoint_pin($endpoint) [sta::db_to_sta_pin $iterm]
    }
  }
}
if {[llength $pads] > 0 && [array size endpoint_pads] == 0} {
  hold_cells::fail "no endpoint found behind any of [llength $pads] hold pads"
}
hold_cells::line [format "%-40s %8d" "padded endpoints" [array size endpoint_pads]]

# Hold slack of each padded endpoint at both corners, and the pads on its
# worst path at the fast corner
set table [open $out_dir/endpoints_$mode.tsv w]
puts $table [join {endpoint hold_fast hold_slow pads pad_stages path_pads} \t]
array set fast_bins {}
set endpoint_timed 0
foreach endpoint [lsort [array names endpoint_pads]] {
  set pin $endpoint_pin($endpoint)
  if {$pin eq "NULL" || $pin eq ""} {
    hold_cells::fail "padded endpoint $endpoint has no timing pin"
    continue
  }
  set fast [hold_cells::worst -to $pin min fast]
  set slow [hold_cells::worst -to $pin min slow]
  set found_stages {}
  foreach pad [lsort -unique $endpoint_pads($endpoint)] {
    set origin [origin_of $pad]
    dict set found_stages [expr {$origin eq "" ? "unknown" : [lindex $origin 0]}] 1
  }
  set stages_of {}
  foreach stage [concat $stage_names unknown] {
    if {[dict exists $found_stages $stage]} {
      lappend stages_of $stage
    }
  }
  set on_path {}
  if {$fast ne ""} {
    incr endpoint_timed
    incr fast_bins([expr {min([hold_cells::bin [lindex $fast 0] 5], 100)}])
    foreach entry [hold_cells::pads_on [lindex $fast 1]] {
      lassign $entry pad master delay
      lappend on_path "$pad:$master:[format %.1f $delay]"
    }
  }
  puts $table [join [list $endpoint [hold_cells::ps [lindex $fast 0]] [hold_cells::ps [lindex $slow 0]] \
    [join [lsort -unique $endpoint_pads($endpoint)] ,] [join $stages_of ,] \
    [join $on_path ,]] \t]
}
close $table
hold_cells::line [format "%-40s %8d" "padded endpoints timed for hold, fast" $endpoint_timed]
if {[array size endpoint_pads] > 0 && $endpoint_timed == 0} {
  hold_cells::fail "no hold path at the fast corner to any padded endpoint"
}

hold_cells::line ""
hold_cells::line "Worst hold slack of the padded endpoints at the fast corner, 5 ps bins"
hold_cells::line [format "%-12s %10s" "slack ps" endpoints]
foreach edge [lsort -integer [array names fast_bins]] {
  set label [expr {$edge >= 100 ? "100 or more" : "$edge to [expr {$edge + 5}]"}]
  hold_cells::line [format "%-12s %10d" $label $fast_bins($edge)]
}

set table [open $out_dir/pads_$mode.tsv w]
puts $table [join {pad master stage endpoints} \t]
foreach inst $pads {
  set pad [hold_cells::plain [$inst getName]]
  set origin [origin_of $pad]
  set served [expr {[info exists pad_endpoints($pad)] ? [lsort -unique $pad_endpoints($pad)] : {}}]
  puts $table [join [list $pad [[$inst getMaster] getName] \
    [expr {$origin eq "" ? "unknown" : [lindex $origin 0]}] [join $served ,]] \t]
}
close $table

# ------------------------------------------------------------------------------
# Causes of the surplus, both modes
# ------------------------------------------------------------------------------

# The last mode reads the first mode's tables and judges every padded
# endpoint on the worst of both modes and both corners.
proc read_table {file} {
  if {![file readable $file] || [file size $file] == 0} {
    hold_cells::fail "table $file cannot be read"
    return {}
  }
  set rows {}
  set channel [open $file r]
  set header [split [gets $channel] \t]
  while {[gets $channel text] >= 0} {
    set row {}
    foreach key $header value [split $text \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

if {$first_mode ne ""} {
  lassign [split $first_mode =] other other_dir
  hold_cells::title "Causes of hold surplus, $other and $mode modes"

  set surplus_floor 10.0
  array unset slack
  foreach run [list $other $mode] dir [list $other_dir $out_dir] {
    foreach row [read_table $dir/endpoints_$run.tsv] {
      set endpoint [dict get $row endpoint]
      set slack($endpoint,$run,fast) [dict get $row hold_fast]
      set slack($endpoint,$run,slow) [dict get $row hold_slow]
      set path_pads($endpoint,$run) [dict get $row path_pads]
      set endpoint_stages($endpoint) [dict get $row pad_stages]
      set pads_of($endpoint) [dict get $row pads]
    }
  }

  # Mean delay of each pad master at the fast corner, from the pads on the
  # worst paths
  array unset delay_sum
  array unset delay_count
  foreach key [array names path_pads] {
    foreach entry [split $path_pads($key) ,] {
      lassign [split $entry :] pad master delay
      if {$delay eq ""} {
        continue
      }
      set delay_sum($master) [expr {[hold_cells::count delay_sum $master] + $delay}]
      incr delay_count($master)
    }
  }
  set masters_by_delay {}
  foreach master [array names delay_count] {
    set mean_delay($master) [expr {$delay_sum($master) / $delay_count($master)}]
    lappend masters_by_delay [list $master $mean_delay($master)]
  }
  set masters_by_delay [lsort -real -index 1 $masters_by_delay]
  hold_cells::line "Pad masters on the worst paths, mean cell delay at the fast corner"
  hold_cells::line [format "%-24s %8s %10s" master pads "delay ps"]
  foreach entry $masters_by_delay {
    lassign $entry master delay
    hold_cells::line [format "%-24s %8d %10.1f" $master $delay_count($master) $delay]
  }

  # Worst of both modes at the fast corner, and of everything
  array unset endpoint_worst
  array unset mode_bins
  foreach endpoint [array names endpoint_stages] {
    set fast_values {}
    set all_values {}
    foreach run [list $other $mode] {
      foreach corner {fast slow} {
        set value [expr {[info exists slack($endpoint,$run,$corner)] ? $slack($endpoint,$run,$corner) : "-"}]
        if {$value eq "-"} {
          continue
        }
        lappend all_values $value
        if {$corner eq "fast"} {
          lappend fast_values $value
          incr mode_bins($run|[expr {min([hold_cells::bin $value 5], 100)}])
        }
      }
    }
    if {[llength $all_values]} {
      set endpoint_worst($endpoint) [tcl::mathfunc::min {*}$all_values]
    }
  }

  hold_cells::line ""
  hold_cells::line "Worst hold slack of the padded endpoints at the fast corner by mode, 5 ps bins"
  hold_cells::line [format "%-12s %10s %10s" "slack ps" $other $mode]
  set edges [lsort -integer -unique [lmap key [array names mode_bins] {lindex [split $key |] 1}]]
  foreach edge $edges {
    set label [expr {$edge >= 100 ? "100 or more" : "$edge to [expr {$edge + 5}]"}]
    hold_cells::line [format "%-12s %10d %10d" $label [hold_cells::count mode_bins $other|$edge] \
      [hold_cells::count mode_bins $mode|$edge]]
  }

  # Endpoints served by each pad, and the spread of their worst slacks
  array unset pad_served
  foreach endpoint [array names endpoint_stages] {
    foreach pad [split $pads_of($endpoint) ,] {
      lappend pad_served($pad) $endpoint
    }
  }
  array unset serve_bins
  array unset pad_spread
  foreach pad [array names pad_served] {
    set values {}
    foreach endpoint $pad_served($pad) {
      if {[info exists endpoint_worst($endpoint)]} {
        lappend values $endpoint_worst($endpoint)
      }
    }
    set count [llength $pad_served($pad)]
    set spread [expr {[llength $values] > 1 ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0.0}]
    set pad_spread($pad) [list $count $spread [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]]
    set key [expr {$count >= 9 ? "9 or more" : $count}]
    incr serve_bins($key)
    if {$spread > 5.0} {
      incr serve_bins($key,spread)
    }
    lappend serve_spreads($key) $spread
  }
  hold_cells::line ""
  hold_cells::line "Endpoints served by each pad, and the spread of their worst hold slack"
  hold_cells::line [format "%-12s %8s %16s %14s" endpoints pads "spread over 5 ps" "mean spread ps"]
  foreach key [lsort -dictionary [lsearch -all -inline -not [array names serve_bins] *,*]] {
    set mean [expr {[tcl::mathop::+ {*}$serve_spreads($key)] / [llength $serve_spreads($key)]}]
    hold_cells::line [format "%-12s %8d %16d %14.1f" $key $serve_bins($key) \
      [hold_cells::count serve_bins $key,spread] $mean]
  }

  # Each endpoint with more than 10 ps at the fast corner in either mode is
  # given every cause that applies.
  array unset causes
  set surplus_endpoints 0
  set true_surplus 0
  foreach endpoint [array names endpoint_stages] {
    set surplus_modes {}
    foreach run [list $other $mode] {
      if {[info exists slack($endpoint,$run,fast)] && $slack($endpoint,$run,fast) ne "-"
          && $slack($endpoint,$run,fast) > $surplus_floor} {
        lappend surplus_modes $run
      }
    }
    if {[llength $surplus_modes] == 0 || ![info exists endpoint_worst($endpoint)]} {
      continue
    }
    incr surplus_endpoints
    set worst $endpoint_worst($endpoint)

    # Another mode or the slow corner binds
    if {$worst <= $surplus_floor} {
      set other_fast [expr {[llength $surplus_modes] < 2}]
      incr causes([expr {$other_fast ? "corner: other mode binds at fast" : "corner: slow corner binds"}])
      continue
    }
    incr true_surplus
    set found 0

    # Binding mode at the fast corner, and its worst path's pads
    set binding ""
    foreach run [list $other $mode] {
      if {[info exists slack($endpoint,$run,fast)] && $slack($endpoint,$run,fast) ne "-"
          && ($binding eq "" || $slack($endpoint,$run,fast) < $slack($endpoint,$binding,fast))} {
        set binding $run
      }
    }
    set path [split $path_pads($endpoint,$binding) ,]
    if {[llength $path]} {
      set smallest ""
      foreach entry $path {
        set delay [lindex [split $entry :] 2]
        if {$smallest eq "" || $delay < $smallest} {
          set smallest $delay
        }
      }
      lassign [split [lindex $path end] :] - last_master last_delay
      set index [lsearch -index 0 $masters_by_delay $last_master]
      set step_down $last_delay
      if {$index > 0} {
        set step_down [expr {$last_delay - [lindex $masters_by_delay [expr {$index - 1}] 1]}]
      }
      if {$worst - $smallest < 0 && $worst - $step_down < 0} {
        incr causes([string cat "cell step"])
        set found 1
      } else {
        incr causes([string cat "over-padded by a whole pad or size"])
      }
    } else {
      incr causes([string cat "no pad on the worst path"])
    }

    # Pads from more than one repair on the same cone
    if {[llength [split $endpoint_stages($endpoint) ,]] > 1} {
      incr causes([string cat "repeated passes"])
      set found 1
    }

    # The repair round pads only ends that already meet hold, as its log
    # says where it finds no violation, so its pads stand for the margin
    # that the repair keeps of its own beyond HOLD_SLACK_MARGIN.
    if {"eco" in [split $endpoint_stages($endpoint) ,]} {
      incr causes([string cat "margin: a repair-round pad"])
      set found 1
    }

    # A pad that a tighter endpoint needs
    foreach pad [split $pads_of($endpoint) ,] {
      if {[info exists pad_spread($pad)]} {
        lassign $pad_spread($pad) count spread lowest
        if {$count > 1 && $lowest ne "" && $worst - $lowest > 5.0} {
          incr causes([string cat "shared pad"])
          set found 1
          break
        }
      }
    }
    if {!$found} {
      incr causes([string cat "none of these"])
    }
  }
  hold_cells::line ""
  hold_cells::line [format "%-44s %8d" "padded endpoints over 10 ps, fast, either mode" $surplus_endpoints]
  hold_cells::line [format "%-44s %8d" "over 10 ps at both corners in both modes" $true_surplus]
  foreach key [lsort [array names causes]] {
    hold_cells::line [format "%-44s %8d" $key $causes($key)]
  }
  if {$surplus_endpoints > 0 && [array size causes] == 0} {
    hold_cells::fail "no cause counted for $surplus_endpoints endpoints"
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {[llength $hold_cells::failures]} {
  close $hold_cells::report
  utl::error FLW 989 "[llength $hold_cells::failures] sections of the hold cell report failed:\
    [join $hold_cells::failures {; }]."
}
hold_cells::line ""
hold_cells::line "PASS hold cell report of $mode mode"
close $hold_cells::report
