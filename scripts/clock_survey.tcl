# ==============================================================================
# clock_survey.tcl              clock network, hold buffer and leakage survey
# ==============================================================================

namespace eval survey {
  variable failures {}
  variable report ""

  proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 990 "$name is not set."
    }
    return $::env($name)
  }

  proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
  }

  # A section that cannot be computed is noted, the report is finished, and
  # the run then stops with an error.
  proc fail {text} {
    variable failures
    lappend failures $text
    line "FAIL $text"
  }

  proc line {text} {
    variable report
    puts $report $text
    puts $text
  }

  proc figure {key value} {
    line [format "%-44s %s" $key $value]
  }

  proc title {text} {
    line ""
    line [string repeat = 78]
    line $text
    line [string repeat = 78]
  }

  proc plain_name {name} {
    string map {\\ {}} $name
  }

  # Leading u_* instance names of a register, its unit
  proc unit_of {name} {
    set unit {}
    foreach part [lrange [split [lindex [split $name /] 0] .] 0 end-1] {
      if {![string match u_* $part]} {
        break
      }
      lappend unit $part
    }
    expr {[llength $unit] ? [join $unit .] : "top"}
  }

  proc statistics {values} {
    if {[llength $values] == 0} {
      return {0 "" "" ""}
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]
  }

  # Count in an array, 0 where the key was never counted
  proc count {name key} {
    upvar 1 $name counts
    expr {[info exists counts($key)] ? $counts($key) : 0}
  }

  proc number {value {digits 1}} {
    if {$value eq ""} {
      return "n/a"
    }
    format "%.${digits}f" $value
  }

  # Rising clock arrival at a pin, midway between early and late, as the
  # port budgets count it
  proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set pattern "\\([string map {[ \\[ ] \\]} $clock] \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)"
    if {[regexp $pattern $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  # Worst slack in ps of the paths through a pin at one corner, or empty
  proc worst_path {pin delay corner} {
    set best ""
    foreach end [find_timing_paths -through $pin -path_delay $delay -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack $end]
      }
    }
    return $best
  }

  proc master_area {master} {
    variable area_of
    set name [$master getName]
    if {![info exists area_of($name)]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set area_of($name) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area_of($name)
  }

  proc threshold {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master_name -> flavour]} {
      return $flavour
    }
    return ""
  }

  # Cell leakage in nW from typical Liberty files: the sum of the groups
  # without a condition, or else the mean over the conditions, which is what
  # the library gives when every state is equally likely.
  proc typical_leakage {files} {
    array set leakage {}
    set pattern {^\s*(cell\s*\(|leakage_power\s*\(|leakage_power_unit|value\s*:|when\s*:)}
    foreach file $files {
      set channel [open "|[list zcat -f $file | grep -E $pattern]" r]
      set cell ""
      set groups {}
      set scale ""
      while {1} {
        set more [expr {[gets $channel text] >= 0}]
        if {!$more || [regexp {^\s*cell\s*\(\s*"?([^")[:space:]]+)} $text -> next]} {
          if {$cell ne "" && ![info exists leakage($cell)]} {
            set plain 0.0
            set plain_count 0
            set total 0.0
            set states {}
            foreach group $groups {
              lassign $group value condition
              if {$value eq ""} {
                continue
              }
              if {$condition eq ""} {
                set plain [expr {$plain + $value}]
                incr plain_count
              } else {
                set total [expr {$total + $value}]
                dict set states $condition 1
              }
            }
            if {$plain_count > 0} {
              set leakage($cell) [expr {$plain * $scale}]
            } elseif {[dict size $states] > 0} {
              set leakage($cell) [expr {$total / [dict size $states] * $scale}]
            }
          }
          if {!$more} {
            break
          }
          set cell $next
          set groups {}
        } elseif {[regexp {leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?)W} $text -> size prefix]} {
          set scale [expr {$size * [dict get {m 1e6 u 1e3 "" 1e9 n 1.0 p 1e-3 f 1e-6} $prefix]}]
        } elseif {[regexp {^\s*leakage_power\s*\(} $text]} {
          if {$scale eq ""} {
            close $channel
            utl::error FLW 991 "$file gives leakage before its leakage_power_unit."
          }
          lappend groups {"" ""}
        } elseif {[regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)} $text -> value] && [llength $groups]} {
          lset groups end 0 $value
        } elseif {[regexp {^\s*when\s*:\s*"([^"]*)"} $text -> condition] && [llength $groups]} {
          lset groups end 1 $condition
        }
      }
      close $channel
    }
    return [array get leakage]
  }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set survey_mode   [survey::need SURVEY_MODE]
set report_file   [survey::need SURVEY_REPORT]
set hold_file     [survey::need SURVEY_HOLD_TABLE]
set spef_file     [survey::optional SURVEY_SPEF]
set estimate      [survey::optional SURVEY_ESTIMATE]
set compare_files [survey::optional SURVEY_HOLD_COMPARE]

if {$spef_file ne "" && (![file readable $spef_file] || [file size $spef_file] == 0)} {
  utl::error FLW 991 "Parasitics $spef_file are missing or empty."
}
if {$spef_file eq "" && $estimate ni {placement global_routing}} {
  utl::error FLW 991 "Without SURVEY_SPEF, SURVEY_ESTIMATE must be placement or global_routing."
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# The constraints find the mean clock arrival on the tree as it stands, and a
# load that they set is timed right only once the parasitics are read again.
if {[ord::get_db_block] eq "NULL"} {
  set database [survey::need SURVEY_DATABASE]
  if {![file readable $database]} {
    utl::error FLW 990 "Database $database cannot be read."
  }
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  source $::env(LAYER_PARASITICS_FILE)
  foreach pass {tree timing} {
    if {$spef_file ne ""} {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef_file
      }
    } else {
      estimate_parasitics -$estimate
    }
    if {$pass eq "tree"} {
      set ::clock_tree_built 1
      read_sdc $::env(FLOW_CONSTRAINTS)
    }
  }
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set corners [lmap scene [sta::scenes] {$scene name}]
set clocks  [lmap clock [all_clocks] {get_name $clock}]
foreach name {clk ring_clk} {
  if {$name ni $clocks} {
    utl::error FLW 992 "The constraints $::env(FLOW_CONSTRAINTS) define no clock $name."
  }
}
foreach corner {slow fast} {
  if {$corner ni $corners} {
    utl::error FLW 992 "No $corner corner: the libraries give [join $corners {, }]."
  }
}

file mkdir [file dirname $report_file]
set survey::report [open $report_file w]
survey::figure survey.database  [expr {[info exists database] ? $database : "loaded"}]
survey::figure survey.mode      $survey_mode
survey::figure survey.sdc       $::env(FLOW_CONSTRAINTS)
survey::figure survey.parasitics [expr {$spef_file ne "" ? $spef_file : "estimate -$estimate"}]

# Leakage is taken from the typical libraries, whatever corners time the
# design.
set leakage_of [survey::typical_leakage $::env(TC_NLDM_LIB_FILES)]
if {[dict size $leakage_of] == 0} {
  utl::error FLW 994 "No cell leakage found in the typical libraries."
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Each clock is walked from its port through gates, buffers and inverters.
# A net keeps its level (cells from the port), its branch (the root gate
# above it, or the port) and its gate (the nearest gate above it).
proc survey_kind {inst pin} {
  set master [$inst getMaster]
  set name   [survey::plain_name [$inst getName]]
  set cell   [$master getName]
  if {[$master isBlock]} {
    return "macro pin"
  }
  if {[regexp {u_gate_(enc[01]|dec[01])\W+u_icg$} $name] && $pin eq "CLK"} {
    return "root gate"
  }
  if {[string match ICG* $cell] && $pin eq "CLK"} {
    return [expr {[string match clockgate* $name] ? "inferred gate" : "module gate"}]
  }
  if {[string match *_clock_tap $name]} {
    return "macro tap"
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    if {[string match clkbuf_leaf* $name]} {
      return "leaf buffer"
    }
    if {[string match clkbuf* $name]} {
      return "clock buffer"
    }
    if {[string match clkload* $name]} {
      return "load buffer"
    }
    return "other buffer"
  }
  if {[regexp {^(INV|CKINV)} $cell]} {
    return "inverter"
  }
  if {[$master isSequential] && $pin eq "CLK"} {
    return "flop"
  }
  return "other load"
}

set passing {"root gate" "inferred gate" "module gate" "macro tap" "leaf buffer" "clock buffer"
  "load buffer" "other buffer" inverter}
set buffer_kinds {"macro tap" "leaf buffer" "clock buffer" "load buffer" "other buffer" inverter}

array unset level_count
array unset network
foreach clock {clk ring_clk} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 993 "Clock $clock has no port net in the database."
  }
  set network($clock,nets)   {}
  set network($clock,cells)  {}
  set network($clock,sinks)  {}
  set network($clock,macros) {}
  set network($clock,gates)  {}
  set network($clock,roots)  {}
  set network($clock,other)  0
  set queue [list [list [$bterm getNet] 0 port ""]]
  array unset seen
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level branch gate
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set kind [survey_kind $inst $pin]
      set name [survey::plain_name [$inst getName]]
      set next_level [expr {$level + 1}]
      set next_branch $branch
      set next_gate $gate
      switch -- $kind {
        "root gate" {
          regexp {u_gate_(enc[01]|dec[01])} $name -> next_branch
          set next_gate $next_branch
          lappend network($clock,roots) [list $inst $next_branch $branch]
        }
        "inferred gate" - "module gate" {
          set next_gate $name
          lappend network($clock,gates) [list $inst $branch $gate]
        }
        "flop" {
          lappend network($clock,sinks) [list $iterm $branch $gate]
          set leaf 1
        }
        "macro pin" {
          lappend network($clock,macros) [list $iterm $branch $gate]
          set leaf 1
        }
        "other load" {
          incr network($clock,other)
        }
      }
      incr level_count($clock,$next_branch,$next_level,$kind)
      if {$kind in $passing} {
        lappend network($clock,cells) [list $inst $kind $next_branch]
        set output [expr {[string match "*gate" $kind] ? "GCLK" : "Y"}]
        set out_net [[$inst findITerm $output] getNet]
        if {$out_net ne "NULL"} {
          lappend queue [list $out_net $next_level $next_branch $next_gate]
        }
      }
    }
    lappend network($clock,nets) [list $net $leaf]
  }
}

# Domain of a register clock pin by its name as the timer gives it
array unset domain_of
array unset branch_of
foreach clock {clk ring_clk} {
  foreach entry [concat $network($clock,sinks) $network($clock,macros)] {
    lassign $entry iterm branch gate
    set name "[survey::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set domain_of($name) [expr {$gate eq "" ? "$clock port" : $gate}]
    set branch_of($name) [expr {$branch eq "port" ? "$clock port" : $branch}]
  }
}

# Extracted parasitics must cover every net of the clock network.
if {$spef_file ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    survey::fail "the parasitic annotation report could not be read"
  } else {
    set unannotated_pins {}
    foreach text_line [lrange [split $text \n] 1 end] {
      set trimmed [string trim $text_line]
      if {$trimmed ne "" && ![string match Found* $trimmed]} {
        dict set unannotated_pins $trimmed 1
      }
    }
    set missing 0
    foreach clock {clk ring_clk} {
      foreach entry $network($clock,nets) {
        foreach iterm [[lindex $entry 0] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver "[survey::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            if {[dict exists $unannotated_pins $driver]} {
              incr missing
            }
          }
        }
      }
    }
    survey::figure parasitics.unannotated_drivers $unannotated
    survey::figure parasitics.unannotated_clock_drivers $missing
    if {$missing > 0} {
      survey::fail "$missing clock network drivers have no parasitics in $spef_file"
    }
  }
}

# ------------------------------------------------------------------------------
# Tree by level
# ------------------------------------------------------------------------------

set all_buffers 0
set all_buffer_area 0.0
foreach clock {clk ring_clk} {
  survey::title "Tree of $clock"
  set roots [llength $network($clock,roots)]
  if {$clock eq "clk" && $roots != 4} {
    survey::fail "clk reaches $roots of the 4 root gates"
  }
  if {[llength $network($clock,sinks)] == 0} {
    survey::fail "$clock reaches no register"
  }

  survey::line [format "%-8s %5s  %-14s %6s" branch level kind count]
  set names [array names level_count $clock,*]
  set rows {}
  foreach key $names {
    lassign [split $key ,] - branch level kind
    lappend rows [list $branch $level $kind $level_count($key)]
  }
  foreach row [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $rows]]] {
    lassign $row branch level kind count
    survey::line [format "%-8s %5d  %-14s %6d" $branch $level $kind $count]
  }

  # Totals
  array unset total
  set buffer_area 0.0
  set buffer_leakage 0.0
  foreach entry $network($clock,cells) {
    lassign $entry inst kind
    incr total($kind)
    if {$kind in $buffer_kinds} {
      set master [$inst getMaster]
      set buffer_area [expr {$buffer_area + [survey::master_area $master]}]
      if {[dict exists $leakage_of [$master getName]]} {
        set buffer_leakage [expr {$buffer_leakage + [dict get $leakage_of [$master getName]]}]
      } else {
        survey::fail "no typical leakage for [$master getName]"
      }
    }
  }
  set buffers 0
  foreach kind $buffer_kinds {
    incr buffers [survey::count total $kind]
  }

  # Wire: drawn where routed, else the global routes, else half the perimeter
  set leaf_nets 0
  set wire 0.0
  set sources {}
  set unrouted {}
  foreach entry $network($clock,nets) {
    lassign $entry net leaf
    incr leaf_nets $leaf
    set wire_object [$net getWire]
    if {$wire_object ne "NULL"} {
      set wire [expr {$wire + double([$wire_object getLength]) / $dbu}]
      dict set sources routed 1
    } else {
      lappend unrouted $net
    }
  }
  if {[llength $unrouted] && [grt::have_routes]} {
    set lengths_file $report_file.wires
    report_wire_length -net [lmap net $unrouted {sta::db_net_to_sta $net}] -global_route \
      -file $lengths_file
    set channel [open $lengths_file r]
    set measured 0
    while {[gets $channel text] >= 0} {
      if {[regexp {^grt:\s+\S+\s+([0-9.]+)} $text -> length]} {
        set wire [expr {$wire + $length}]
        incr measured
      }
    }
    close $channel
    file delete $lengths_file
    if {$measured != [llength $unrouted]} {
      survey::fail "$clock has global routes for $measured of its [llength $unrouted] unrouted nets"
    }
    dict set sources "global route" 1
  } elseif {[llength $unrouted]} {
    foreach net $unrouted {
      set box [odb::Rect]
      $box mergeInit
      foreach iterm [$net getITerms] {
        $box merge [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        $box merge [$bterm getBBox]
      }
      set wire [expr {$wire + double([$box dx] + [$box dy]) / $dbu}]
    }
    dict set sources "half perimeter" 1
  }
  set nets [llength $network($clock,nets)]
  set wire_source [join [dict keys $sources] " and "]

  survey::line ""
  survey::figure $clock.root_gates $roots
  foreach kind {"inferred gate" "module gate"} {
    set key [string map {" " _} $kind]s
    survey::figure $clock.$key [survey::count total $kind]
  }
  foreach kind $buffer_kinds {
    set key [string map {" " _} $kind]s
    survey::figure $clock.$key [survey::count total $kind]
  }
  survey::figure $clock.buffers_and_inverters $buffers
  survey::figure $clock.buffer_area_um2 [survey::number $buffer_area 2]
  survey::figure $clock.buffer_leakage_uw [survey::number [expr {$buffer_leakage / 1000.0}] 3]
  survey::figure $clock.register_sinks [llength $network($clock,sinks)]
  survey::figure $clock.macro_pins [llength $network($clock,macros)]
  survey::figure $clock.other_loads $network($clock,other)
  survey::figure $clock.nets $nets
  survey::figure $clock.leaf_nets $leaf_nets
  survey::figure $clock.wire_um [survey::number $wire 1]
  survey::figure $clock.wire_source $wire_source
  incr all_buffers $buffers
  set all_buffer_area [expr {$all_buffer_area + $buffer_area}]
}
survey::line ""
survey::figure clocks.buffers_and_inverters $all_buffers
survey::figure clocks.buffer_area_um2 [survey::number $all_buffer_area 2]

# ------------------------------------------------------------------------------
# Insertion delay by stage
# ------------------------------------------------------------------------------

array unset time_at
foreach clock {clk ring_clk} {
  set points {}
  foreach entry [concat $network($clock,sinks) $network($clock,macros)] {
    lappend points [lindex $entry 0]
  }
  foreach entry [concat $network($clock,gates) $network($clock,roots)] {
    lappend points [[lindex $entry 0] findITerm GCLK]
  }
  foreach corner {slow fast} {
    set missing 0
    foreach iterm $points {
      set name "[survey::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set time [survey::arrival [sta::db_to_sta_pin $iterm] $clock $corner]
      if {$time eq ""} {
        incr missing
      } else {
        set time_at($corner,$name) $time
      }
    }
    if {$missing > 0} {
      survey::fail "$clock has no arrival at $missing of its clock pins at $corner"
    }
  }
}

proc survey_time {corner inst_name pin} {
  set key "$corner,$inst_name/$pin"
  expr {[info exists ::time_at($key)] ? $::time_at($key) : ""}
}

foreach clock {clk ring_clk} {
  survey::title "Insertion delay of $clock"

  # Lower gates (inferred or in a module) by name, and the root gates by branch
  array unset gate_branch
  foreach entry $network($clock,gates) {
    lassign $entry inst branch
    set gate_branch([survey::plain_name [$inst getName]]) $branch
  }
  array unset root_name
  foreach entry $network($clock,roots) {
    lassign $entry inst branch
    set root_name($branch) [survey::plain_name [$inst getName]]
  }

  foreach corner {slow fast} {
    array unset stage
    foreach entry $network($clock,sinks) {
      lassign $entry iterm branch gate
      set name "[survey::plain_name [[$iterm getInst] getName]]/CLK"
      if {![info exists time_at($corner,$name)]} {
        continue
      }
      set sink_time $time_at($corner,$name)
      lappend stage(total) $sink_time
      set root_time ""
      if {$branch ne "port"} {
        set root_time [survey_time $corner $root_name($branch) GCLK]
        lappend stage(root) $root_time
      }
      if {$gate ne "" && [info exists gate_branch($gate)]} {
        set gate_time [survey_time $corner $gate GCLK]
        if {$root_time ne ""} {
          lappend stage(root_gate) [expr {$gate_time - $root_time}]
        } else {
          lappend stage(port_gate) $gate_time
        }
        lappend stage(gate_sink) [expr {$sink_time - $gate_time}]
      } elseif {$root_time ne ""} {
        lappend stage(root_sink) [expr {$sink_time - $root_time}]
      } else {
        lappend stage(port_sink) $sink_time
      }
    }
    foreach entry $network($clock,macros) {
      lassign $entry iterm branch gate
      set name "[survey::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {![info exists time_at($corner,$name)]} {
        continue
      }
      lappend stage(macro) $time_at($corner,$name)
      if {$branch ne "port"} {
        set root_time [survey_time $corner $root_name($branch) GCLK]
        lappend stage(macro_root) $root_time
        lappend stage(macro_pin) [expr {$time_at($corner,$name) - $root_time}]
      }
    }

    survey::line ""
    survey::line [format "%-44s %6s %8s %8s %8s" "$clock $corner, registers" pins mean min max]
    foreach {key text} {
      total      "port to register"
      root       "port to root gate output"
      root_gate  "root gate output to lower gate output"
      gate_sink  "lower gate output to register"
      root_sink  "root gate output to register, no lower gate"
      port_gate  "port to lower gate output, no root gate"
      port_sink  "port to register, no gate"
      macro      "port to macro pin"
      macro_root "macro pins: port to root gate output"
      macro_pin  "macro pins: root gate output to pin"
    } {
      if {![info exists stage($key)]} {
        continue
      }
      lassign [survey::statistics $stage($key)] count mean low high
      survey::line [format "%-44s %6d %8.1f %8.1f %8.1f" $text $count $mean $low $high]
      if {$key in {total root root_gate gate_sink macro}} {
        survey::figure $clock.$corner.insertion.$key.mean [survey::number $mean]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Skew by gate domain
# ------------------------------------------------------------------------------

foreach clock {clk ring_clk} {
  survey::title "Skew of $clock"
  array unset by_root
  array unset by_gate
  array unset gate_root
  array unset gate_units
  array unset overall
  foreach corner {slow fast} {
    set overall($corner) {}
  }
  foreach entry $network($clock,sinks) {
    lassign $entry iterm branch gate
    set name "[survey::plain_name [[$iterm getInst] getName]]/CLK"
    set domain [expr {$gate eq "" ? "$clock port" : $gate}]
    set root [expr {$branch eq "port" ? "$clock port" : $branch}]
    set gate_root($domain) $root
    dict incr gate_units($domain) [survey::unit_of $name]
    foreach corner {slow fast} {
      if {[info exists time_at($corner,$name)]} {
        set time $time_at($corner,$name)
        lappend overall($corner) [list $time $name $domain]
        lappend by_root($root,$corner) $time
        lappend by_gate($domain,$corner) $time
      }
    }
  }
  if {[llength $overall(slow)] == 0} {
    survey::fail "$clock has no timed register sink"
    continue
  }

  foreach corner {slow fast} {
    set sorted [lsort -real -index 0 $overall($corner)]
    lassign [lindex $sorted 0] first first_name first_domain
    lassign [lindex $sorted end] last last_name last_domain
    set clock_mean($corner) [lindex [survey::statistics [lmap item $sorted {lindex $item 0}]] 1]
    survey::figure $clock.$corner.skew [survey::number [expr {$last - $first}]]
    survey::figure $clock.$corner.earliest "[survey::number $first] $first_name ($first_domain)"
    survey::figure $clock.$corner.latest "[survey::number $last] $last_name ($last_domain)"
  }

  survey::line ""
  survey::line [format "%-24s %6s  %8s %8s %8s  %8s %8s %8s" "root gate" sinks \
    "slow mean" spread offset "fast mean" spread offset]
  foreach root [lsort [lmap key [array names by_root *,slow] {lindex [split $key ,] 0}]] {
    set columns {}
    foreach corner {slow fast} {
      lassign [survey::statistics $by_root($root,$corner)] count average low high
      lappend columns $average [expr {$high - $low}] [expr {$average - $clock_mean($corner)}]
    }
    survey::line [format "%-24s %6d  %8.1f %8.1f %+8.1f  %8.1f %8.1f %+8.1f" \
      $root $count {*}$columns]
  }

  # Each gate's own registers, those with no further gate between
  set rows {}
  foreach key [array names by_gate *,slow] {
    set domain [string range $key 0 end-5]
    set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $gate_units($domain)] 0]
    set row [list $domain $gate_root($domain) $unit]
    foreach corner {slow fast} {
      lassign [survey::statistics $by_gate($domain,$corner)] count average low high
      lappend row $count [expr {$high - $low}] [expr {$average - $clock_mean($corner)}]
    }
    lappend rows $row
  }
  set over 0
  foreach row $rows {
    if {[lindex $row 4] > 25.0} {
      incr over
    }
  }
  survey::line ""
  survey::figure $clock.domains [llength $rows]
  survey::figure $clock.domains_over_25ps_slow $over

  set heading [format "%-16s %-14s %-26s %6s  %7s %7s  %7s %7s" domain root unit sinks \
    "slow" offset "fast" offset]
  set widest [lsort -real -decreasing -index 4 $rows]
  set farthest [lsort -real -decreasing -index end \
    [lmap row $rows {linsert $row end [expr {abs([lindex $row 5])}]}]]
  foreach {text ranked} [list "20 widest domains at slow, spread and mean offset" $widest \
                              "20 domains farthest from the mean at slow" $farthest] {
    survey::line ""
    survey::line $text
    survey::line $heading
    foreach row [lrange $ranked 0 19] {
      lassign $row domain root unit count spread offset - fast_spread fast_offset
      survey::line [format "%-16s %-14s %-26s %6d  %7.1f %+7.1f  %7.1f %+7.1f" \
        [lindex [split [regsub {\.u_gate\.u_icg$} $domain {}] .] end] $root $unit $count \
        $spread $offset $fast_spread $fast_offset]
    }
  }
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

survey::title "Hold buffers, $survey_mode mode"

# The repair names its hold buffers hold*. Buffers of the setup and design
# repair (rebuffer*, split*) and the port buffers can stand on the same
# chains, and the walk below counts them by name apart from the hold buffers.
set hold_named 0
set holds {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_named
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend holds $inst
  }
}
survey::figure hold.named_instances $hold_named
survey::figure hold.buffers [llength $holds]
if {$hold_named > 0 && [llength $holds] == 0} {
  survey::fail "$hold_named instances are named hold* but none is a buffer"
}

# Masters, area and leakage
array unset by_master
set hold_area 0.0
set hold_leakage 0.0
foreach inst $holds {
  set master [$inst getMaster]
  set cell [$master getName]
  if {![dict exists $leakage_of $cell]} {
    survey::fail "no typical leakage for $cell"
    continue
  }
  incr by_master($cell)
  set hold_area [expr {$hold_area + [survey::master_area $master]}]
  set hold_leakage [expr {$hold_leakage + [dict get $leakage_of $cell]}]
}
survey::figure hold.area_um2 [survey::number $hold_area 2]
survey::figure hold.leakage_uw [survey::number [expr {$hold_leakage / 1000.0}] 3]
survey::line ""
survey::line [format "%-24s %6s %10s %12s" master count "area um2" "leakage uW"]
foreach cell [lsort [array names by_master]] {
  set master [[ord::get_db] findMaster $cell]
  survey::line [format "%-24s %6d %10.2f %12.3f" $cell $by_master($cell) \
    [expr {$by_master($cell) * [survey::master_area $master]}] \
    [expr {$by_master($cell) * [dict get $leakage_of $cell] / 1000.0}]]
}

# Endpoints by a walk forward through buffers and inverters
proc survey_endpoint_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set cell   [$master getName]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "macro input"
  }
  if {[string match ICG* $cell]} {
    return "clock gate enable"
  }
  if {[$master isSequential]} {
    if {$pin eq "SI" && [string match SDF* $cell]} {
      return "scan input SI"
    }
    if {$pin eq "D"} {
      return "flop D"
    }
    return "flop $pin"
  }
  return "logic input"
}

array unset endpoint_buffers
array unset class_reach
array unset class_only
array unset chain_other
foreach inst $holds {
  set name [survey::plain_name [$inst getName]]
  set queue [list [[$inst findITerm Y] getNet]]
  array unset visited
  set classes {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [info exists visited([$net getId])]} {
      continue
    }
    set visited([$net getId]) 1
    foreach bterm [$net getBTerms] {
      dict set classes "output port" 1
      lappend endpoint_buffers(port:[$bterm getName]) $name
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $cell] && ![[$load getMaster] isSequential]} {
        set load_name [survey::plain_name [$load getName]]
        if {![string match hold* $load_name]} {
          set prefix [regsub {[_0-9]+$} $load_name {}]
          dict set chain_other([expr {$prefix eq "" ? "netlist (_N_)" : $prefix}]) $load_name 1
        }
        lappend queue [[$load findITerm Y] getNet]
        continue
      }
      set class [survey_endpoint_class $iterm]
      dict set classes $class 1
      set endpoint "[survey::plain_name [$load getName]]/[[$iterm getMTerm] getName]"
      lappend endpoint_buffers($endpoint) $name
    }
  }
  foreach class [dict keys $classes] {
    incr class_reach($class)
  }
  if {[dict size $classes] == 1} {
    incr class_only([lindex [dict keys $classes] 0])
  } elseif {[dict size $classes] == 0} {
    incr class_only(none)
  }
}
if {[llength $holds] > 0 && [array size endpoint_buffers] == 0} {
  survey::fail "no endpoint found behind any hold buffer"
}

survey::line ""
survey::line [format "%-24s %10s %10s" "endpoint class" reaching "only this"]
foreach class [lsort [array names class_reach]] {
  survey::line [format "%-24s %10d %10d" $class $class_reach($class) \
    [survey::count class_only $class]]
}
if {[info exists class_only(none)]} {
  survey::line [format "%-24s %10s %10d" "no endpoint" "" $class_only(none)]
}

# Hold buffers before each endpoint
array unset depth
foreach key [array names endpoint_buffers] {
  set count [llength [lsort -unique $endpoint_buffers($key)]]
  incr depth([expr {$count >= 6 ? "6 or more" : $count}])
}
survey::line ""
survey::figure hold.endpoints [array size endpoint_buffers]
survey::line [format "%-24s %10s" "hold buffers before" endpoints]
foreach count [lsort -dictionary [array names depth]] {
  survey::line [format "%-24s %10d" $count $depth($count)]
}

survey::line ""
survey::line [format "%-24s %10s" "other buffers on chains" count]
if {[array size chain_other] == 0} {
  survey::line [format "%-24s %10d" none 0]
}
foreach prefix [lsort [array names chain_other]] {
  survey::line [format "%-24s %10d" $prefix [dict size $chain_other($prefix)]]
}

# Worst hold path through each buffer at each corner, and the relation of
# its launch and capture registers
proc survey_register_domain {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set name [survey::plain_name [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return [list macro $name]
  }
  set clock_pin "$name/CLK"
  if {[info exists ::domain_of($clock_pin)]} {
    return [list register $::domain_of($clock_pin) $::branch_of($clock_pin)]
  }
  return [list other $name]
}

array unset path_class
array unset served
array unset relation
array unset pairs
array unset binding
array unset histogram
set table [open $hold_file w]
puts $table [join {buffer master slow fast corner class start capture} \t]
set untimed 0
foreach inst $holds {
  set name [survey::plain_name [$inst getName]]
  set pin  [sta::db_to_sta_pin [$inst findITerm Y]]
  set slow [survey::worst_path $pin min slow]
  set fast [survey::worst_path $pin min fast]
  if {$slow eq "" && $fast eq ""} {
    incr untimed
    puts $table [join [list $name [[$inst getMaster] getName] - - - untimed - -] \t]
    continue
  }
  set corner fast
  if {$fast eq "" || ($slow ne "" && [lindex $slow 0] < [lindex $fast 0])} {
    set corner slow
  }
  lassign [dict get [list slow $slow fast $fast] $corner] slack end
  incr binding($corner)
  set bin [expr {min(int(floor($slack / 10.0)) * 10, 100)}]
  incr histogram($bin)

  set start   [survey_register_domain [get_property $end startpoint]]
  set capture [survey_register_domain [get_property $end endpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set end_master ""
  if {[lindex $capture 0] ne "port"} {
    set end_master [[[[sta::sta_to_db_pin [get_property $end endpoint]] getInst] getMaster] getName]
  }
  if {[string match */SI $end_pin] && [string match SDF* $end_master]} {
    set class "scan path"
  } elseif {[lindex $capture 0] eq "macro"} {
    set class "into macro"
  } elseif {[lindex $start 0] eq "port"} {
    set class "from port"
  } elseif {[lindex $start 0] eq "register" && [lindex $capture 0] eq "register"} {
    set class "across gate domains"
    if {[lindex $start 1] eq [lindex $capture 1]} {
      set class "same gate domain"
    }
  } else {
    set class other
  }
  incr path_class($class)
  set serves [expr {$class eq "scan path" ? "shift" : "func"}]
  incr served($serves)

  set kinds "[lindex $start 0] [lindex $capture 0]"
  switch -- $kinds {
    "register register" {
      if {[lindex $start 1] eq [lindex $capture 1]} {
        set link "same gate domain"
      } elseif {[lindex $start 2] eq [lindex $capture 2]} {
        set link "other domain of the same root"
      } else {
        set link "under different roots"
      }
      set pair "[lindex $start 1] -> [lindex $capture 1]"
      incr pairs($pair)
      incr pairs($pair,$serves)
    }
    "port register" {
      set link "port to register"
    }
    "register port" {
      set link "register to port"
    }
    "register macro" {
      set link "register to macro"
    }
    "macro register" {
      set link "macro to register"
    }
    default {
      set link "other: $kinds"
    }
  }
  incr relation($link)
  incr relation($link,$serves)
  puts $table [join [list $name [[$inst getMaster] getName] \
    [expr {$slow eq "" ? "-" : [format %.1f [lindex $slow 0]]}] \
    [expr {$fast eq "" ? "-" : [format %.1f [lindex $fast 0]]}] \
    $corner $class [lindex $start 1] [lindex $capture 1]] \t]
}
close $table

survey::line ""
survey::figure hold.untimed_in_mode $untimed
foreach corner {slow fast} {
  survey::figure hold.worst_at_$corner [survey::count binding $corner]
}
survey::line ""
survey::line [format "%-24s %10s" "worst hold slack, ps" buffers]
foreach bin [lsort -integer [array names histogram]] {
  set label [expr {$bin >= 100 ? "100 and more" : "$bin to [expr {$bin + 10}]"}]
  survey::line [format "%-24s %10d" $label $histogram($bin)]
}

survey::line ""
survey::line [format "%-32s %10s" "path class" buffers]
foreach class {"scan path" "same gate domain" "across gate domains" "into macro" "from port"
  other} {
  survey::line [format "%-32s %10d" $class [survey::count path_class $class]]
}

# The scan flops' hold checks on D and SI carry no mode condition, so both
# are timed in either mode. A path into SI matters only while shifting and
# one into D only in the functional mode.
survey::line ""
survey::line [format "%-32s %10s" "mode served, by endpoint pin" buffers]
foreach mode {func shift} {
  survey::line [format "%-32s %10d" $mode [survey::count served $mode]]
}
survey::line ""
survey::line [format "%-32s %8s %8s %8s" "launch and capture" buffers func shift]
foreach link [lsort [lsearch -all -inline -not [array names relation] *,*]] {
  survey::line [format "%-32s %8d %8d %8d" $link $relation($link) \
    [survey::count relation $link,func] [survey::count relation $link,shift]]
}
survey::line ""
survey::line [format "%-48s %8s %8s %8s" "launch -> capture domain, 10 most" buffers func shift]
set totals {}
foreach pair [lsearch -all -inline -not [array names pairs] *,*] {
  lappend totals [list $pair $pairs($pair)]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $totals]] 0 9] {
  lassign $entry pair count
  survey::line [format "%-48s %8d %8d %8d" $pair $count [survey::count pairs $pair,func] \
    [survey::count pairs $pair,shift]]
}

# Binding mode against the tables of the other modes
foreach entry $compare_files {
  lassign [split $entry =] other path
  if {![file readable $path]} {
    survey::fail "hold table $path of mode $other cannot be read"
    continue
  }
  array unset worst_other
  set channel [open $path r]
  gets $channel
  while {[gets $channel text] >= 0} {
    lassign [split $text \t] name - slow fast
    set values [lsearch -all -inline -not [list $slow $fast] -]
    set worst_other($name) [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
  }
  close $channel
  array unset modes
  set channel [open $hold_file r]
  gets $channel
  while {[gets $channel text] >= 0} {
    lassign [split $text \t] name - slow fast
    set values [lsearch -all -inline -not [list $slow $fast] -]
    set here [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    set there [expr {[info exists worst_other($name)] ? $worst_other($name) : ""}]
    if {$here eq "" && $there eq ""} {
      set key "untimed in both"
    } elseif {$there eq ""} {
      set key "timed in $survey_mode only"
    } elseif {$here eq ""} {
      set key "timed in $other only"
    } elseif {abs($here - $there) <= 0.5} {
      set key "alike, within 0.5 ps"
    } elseif {$here < $there} {
      set key "$survey_mode binds"
    } else {
      set key "$other binds"
    }
    incr modes($key)
  }
  close $channel
  survey::line ""
  survey::line [format "%-32s %10s" "binding mode, $survey_mode against $other" buffers]
  foreach key [lsort [array names modes]] {
    survey::line [format "%-32s %10d" $key $modes($key)]
  }
}

# ------------------------------------------------------------------------------
# Leakage by threshold voltage
# ------------------------------------------------------------------------------

survey::title "Leakage by threshold voltage, typical libraries"

array unset vt_cells
array unset vt_area
array unset vt_leakage
set physical 0
set logic 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set type [$master getType]
  if {[string match CORE_SPACER $type] || [string match CORE_WELLTAP $type]} {
    incr physical
    continue
  }
  set cell [$master getName]
  if {![dict exists $leakage_of $cell]} {
    survey::fail "no typical leakage for $cell ([$inst getName])"
    continue
  }
  set flavour [survey::threshold $cell]
  incr logic
  incr vt_cells($flavour)
  set vt_area($flavour) [expr {[survey::master_area $master] + \
    ([info exists vt_area($flavour)] ? $vt_area($flavour) : 0.0)}]
  set vt_leakage($flavour) [expr {[dict get $leakage_of $cell] + \
    ([info exists vt_leakage($flavour)] ? $vt_leakage($flavour) : 0.0)}]
  if {$flavour eq "SL"} {
    lappend slvt $inst
  }
}
set total_leakage [tcl::mathop::+ 0.0 {*}[lmap key [array names vt_leakage] {set vt_leakage($key)}]]
survey::figure leakage.cells $logic
survey::figure leakage.fill_tap_decap_cells $physical
survey::figure leakage.total_mw [survey::number [expr {$total_leakage / 1e6}] 4]
survey::line ""
survey::line [format "%-6s %8s %7s %10s %12s %7s" flavour cells share "area um2" "leakage uW" share]
foreach flavour {L R SL SRAM} {
  if {![info exists vt_cells($flavour)]} {
    continue
  }
  survey::line [format "%-6s %8d %6.2f%% %10.2f %12.3f %6.2f%%" $flavour $vt_cells($flavour) \
    [expr {100.0 * $vt_cells($flavour) / $logic}] $vt_area($flavour) \
    [expr {$vt_leakage($flavour) / 1000.0}] [expr {100.0 * $vt_leakage($flavour) / $total_leakage}]]
}

# Setup slack through each SLVT cell at the slow corner
array unset slack_bins
set untimed 0
foreach inst $slvt {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [survey::worst_path [sta::db_to_sta_pin $iterm] max slow]
    if {$path ne "" && ($worst eq "" || [lindex $path 0] < $worst)} {
      set worst [lindex $path 0]
    }
  }
  if {$worst eq ""} {
    incr untimed
    continue
  }
  incr slack_bins([expr {min(int(floor($worst / 10.0)) * 10, 200)}])
}
survey::line ""
survey::figure leakage.slvt_untimed $untimed
survey::line [format "%-24s %8s %10s" "SLVT setup slack, ps" cells "this or more"]
set remaining [expr {[llength $slvt] - $untimed}]
foreach bin [lsort -integer [array names slack_bins]] {
  set label [expr {$bin >= 200 ? "200 and more" : "$bin to [expr {$bin + 10}]"}]
  survey::line [format "%-24s %8d %10d" $label $slack_bins($bin) $remaining]
  incr remaining -$slack_bins($bin)
}

# ------------------------------------------------------------------------------
# End
# ------------------------------------------------------------------------------

survey::line ""
survey::figure survey.failures [llength $survey::failures]
close $survey::report
if {[llength $survey::failures] > 0} {
  utl::error FLW 997 \
    "[llength $survey::failures] survey sections could not be computed, see $report_file."
}
