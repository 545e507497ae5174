# ==============================================================================
# scan_en_report.tcl            scan enable network, fanout and arrival
# ==============================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set."
  }
  return $::env($name)
}

proc line {text} {
  puts $::report $text
  puts $text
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

set database [need SCAN_EN_DATABASE]
set spef     [need SCAN_EN_SPEF]
set sdc      [need FLOW_CONSTRAINTS]
if {![file readable $database]} {
  utl::error FLW 961 "Database $database cannot be read."
}
if {![file readable $spef] || [file size $spef] == 0} {
  utl::error FLW 962 "Parasitics $spef are missing or empty."
}

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$pass eq "tree"} {
    set ::clock_tree_built 1
    read_sdc $sdc
  }
}

# Both modes hold scan_en by case analysis, which leaves the net untimed.
# The case is lifted here so that both transitions propagate from the port
# with the input delay and driving cell of the constraints.
unset_case_analysis [get_ports scan_en]

set block  [ord::get_db_block]
set scenes {}
foreach scene [sta::scenes] {
  lappend scenes [$scene name] $scene
}
foreach corner {slow fast} {
  if {![dict exists $scenes $corner]} {
    utl::error FLW 963 "No $corner corner: the libraries give [join [dict keys $scenes] {, }]."
  }
}

# ------------------------------------------------------------------------------
# Liberty limits of the network's cells
# ------------------------------------------------------------------------------

# Pin limits by corner, from the corner's own Liberty files: max_transition
# of the pin or the library's default, and max_capacitance of output pins.
proc liberty_limits {files} {
  set limits [dict create]
  set pattern {^\s*(cell\s*\(|pin\s*\(|direction\s*:|max_transition\s*:|max_capacitance\s*:|default_max_transition\s*:)}
  foreach file $files {
    set channel [open "|[list zcat -f $file | grep -E $pattern]" r]
    set default ""
    set cell ""
    set pin ""
    while {[gets $channel text] >= 0} {
      if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")[:space:]]+)} $text -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")[:space:]]+)} $text -> pin]} {
        if {$cell ne "" && $default ne "" && ![dict exists $limits $cell $pin transition]} {
          dict set limits $cell $pin transition $default
        }
      } elseif {$cell ne "" && $pin ne ""
                && [regexp {(max_transition|max_capacitance)\s*:\s*([0-9.eE+-]+)} $text -> key value]} {
        dict set limits $cell $pin [expr {$key eq "max_transition" ? "transition" : "capacitance"}] $value
      }
    }
    close $channel
  }
  return $limits
}

set limits [dict create]
dict set limits slow [liberty_limits $::env(SLOW_LIB_FILES)]
dict set limits fast [liberty_limits $::env(FAST_LIB_FILES)]

proc limit_of {corner cell pin key} {
  if {[dict exists $::limits $corner $cell $pin $key]} {
    return [dict get $::limits $corner $cell $pin $key]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Network from the port
# ------------------------------------------------------------------------------

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 964 "The design has no connected port scan_en."
}

proc sink_kind {inst pin} {
  set cell [[$inst getMaster] getName]
  set name [plain_name [$inst getName]]
  if {[string match SDF* $cell] && $pin eq "SE"} {
    return "scan mux"
  }
  if {[string match ICG* $cell] && $pin eq "SE"} {
    if {[regexp {u_gate_(enc[01]|dec[01])\W+u_icg$} $name]} {
      return "root gate"
    }
    return "gate"
  }
  return "other"
}

# Buffers, inverters and hold cells carry the net on. A net keeps the
# level of its driver, 0 for the port.
set nets      [list [list [$port getNet] 0 scan_en]]
set repeaters {}
set sinks     {}
set drivers   {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net level driver
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set next_level [expr {$level + 1}]
      lappend repeaters [list $inst $next_level]
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [list [$other getNet] $next_level [plain_name [$inst getName]]/[[$other getMTerm] getName]]
        }
      }
    } else {
      lappend sinks [list [plain_name [$inst getName]]/$pin [sink_kind $inst $pin] $cell $level]
    }
  }
  lappend drivers [list $driver [$net getName] $loads $level]
}

array unset kind_count
foreach sink $sinks {
  incr kind_count([lindex $sink 1])
}
foreach kind {"scan mux" "root gate" "gate" "other"} {
  if {![info exists kind_count($kind)]} {
    set kind_count($kind) 0
  }
}
if {$kind_count(scan mux) == 0} {
  utl::error FLW 965 "scan_en reaches no scan mux select pin."
}
if {$kind_count(root gate) + $kind_count(gate) == 0} {
  utl::error FLW 966 "scan_en reaches no clock gate test enable."
}

set report [open [need SCAN_EN_REPORT] w]
line [format "%-24s %s" database $database]
line [format "%-24s %s" parasitics $spef]
line [format "%-24s %s" constraints $sdc]
line [format "%-24s %s" "case analysis" "removed on scan_en"]

title "Sinks by kind"
line [format "%-12s %7s" kind pins]
foreach kind {"scan mux" "root gate" "gate" "other"} {
  line [format "%-12s %7d" $kind $kind_count($kind)]
}
line [format "%-12s %7d" total [llength $sinks]]
set others [lsearch -all -inline -index 1 $sinks other]
foreach sink [lrange $others 0 19] {
  line [format "  other  %-56s %s" [lindex $sink 0] [lindex $sink 2]]
}

title "Buffers and inverters by level"
array unset per_level
foreach item $repeaters {
  lassign $item inst level
  set cell [[$inst getMaster] getName]
  dict incr per_level($level) $cell
}
line [format "%-6s %6s  %s" level cells types]
foreach level [lsort -integer [array names per_level]] {
  set total 0
  set types {}
  foreach {cell count} [dict get [array get per_level $level] $level] {
    incr total $count
    lappend types "[regsub {_ASAP7_75t_} $cell {_}] $count"
  }
  line [format "%-6d %6d  %s" $level $total [join [lsort $types] {, }]]
}
line [format "%-6s %6d" total [llength $repeaters]]

set widest [lindex [lsort -integer -decreasing -index 2 $drivers] 0]
line ""
line [format "max fanout %d at %s (level %d, net %s)" [lindex $widest 2] [lindex $widest 0] \
  [lindex $widest 3] [lindex $widest 1]]

# ------------------------------------------------------------------------------
# Slew and capacitance against the Liberty limits
# ------------------------------------------------------------------------------

# Slew at every pin of the network, capacitance in fF at every driver pin.
# The port itself is driven by the constraints' driving cell and has no Liberty
# pin of its own here.
title "Slew and capacitance against the limits"
line [format "%-6s %-40s %9s %9s %9s  %-40s %9s %9s %9s" corner "worst slew pin" slew limit slack \
  "worst capacitance driver" cap limit slack]
set failures 0
foreach corner {slow fast} {
  set scene [dict get $scenes $corner]
  set worst_slew {"" "" "" ""}
  set worst_cap  {"" "" "" ""}
  foreach item $drivers {
    lassign $item driver net_name
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      set pin_name [get_property $pin lib_pin_name]
      with_output_to_variable text {report_slews -scenes $corner $pin}
      if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text -> rise fall]} {
        utl::error FLW 967 "No slew at $name in the $corner corner: $text"
      }
      set slew [expr {max($rise, $fall)}]
      set limit [limit_of $corner $cell $pin_name transition]
      if {$limit ne ""} {
        set slack [expr {$limit - $slew}]
        if {[lindex $worst_slew 3] eq "" || $slack < [lindex $worst_slew 3]} {
          set worst_slew [list $name $slew $limit $slack]
        }
      }
      if {[get_property $pin direction] eq "output"} {
        set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
        set limit [limit_of $corner $cell $pin_name capacitance]
        if {$limit eq ""} {
          utl::error FLW 968 "No max_capacitance for $cell/$pin_name in the $corner Liberty files."
        }
        set slack [expr {$limit - $load}]
        if {[lindex $worst_cap 3] eq "" || $slack < [lindex $worst_cap 3]} {
          set worst_cap [list $name $load $limit $slack]
        }
      }
    }
  }
  if {[lindex $worst_slew 0] eq "" || [lindex $worst_cap 0] eq ""} {
    utl::error FLW 968 "No Liberty limit matched a pin of the network in the $corner corner."
  }
  line [format "%-6s %-40s %9.1f %9.1f %9.1f  %-40s %9.2f %9.2f %9.2f" $corner {*}$worst_slew {*}$worst_cap]
  if {[lindex $worst_slew 3] < 0 || [lindex $worst_cap 3] < 0} {
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Arrival at every sink
# ------------------------------------------------------------------------------

# Arrivals are taken from the port, which is the input delay and the core
# clock's insertion delay outside the block. A sink's rise may come from the
# port's fall through an odd number of inverters, and the port's own rise and
# fall arrive within a fraction of a picosecond of each other, so each sink
# edge is taken from the port's edge of the same name.
proc arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+) f ([-0-9.e]+):([-0-9.e]+)} $text -> \
          rise_early rise_late fall_early fall_late]} {
    return ""
  }
  list $rise_early $rise_late $fall_early $fall_late
}

set port_arrivals [dict create]
foreach corner {slow fast} {
  set values [arrivals [get_ports scan_en] $corner]
  if {$values eq ""} {
    utl::error FLW 969 "scan_en has no arrival in the $corner corner, so the case analysis still holds it."
  }
  dict set port_arrivals $corner $values
}

set table [open [need SCAN_EN_TABLE] w]
puts $table [join {sink kind cell level corner rise_early rise_late fall_early fall_late} \t]
set rows {}
foreach sink $sinks {
  lassign $sink name kind cell level
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  foreach corner {slow fast} {
    set values [arrivals $pin $corner]
    if {$values eq ""} {
      utl::error FLW 969 "No arrival of scan_en at $name in the $corner corner."
    }
    set relative [lmap value $values base [dict get $port_arrivals $corner] {expr {$value - $base}}]
    lappend rows [list $name $kind $cell $level $corner {*}$relative]
    puts $table [join [list $name $kind $cell $level $corner \
      {*}[lmap value $relative {format %.1f $value}]] \t]
  }
}
close $table

title "Arrival from the port, ps"
line [format "port arrival slow  rise %.1f:%.1f  fall %.1f:%.1f (early:late)" \
  {*}[dict get $port_arrivals slow]]
line [format "port arrival fast  rise %.1f:%.1f  fall %.1f:%.1f (early:late)" \
  {*}[dict get $port_arrivals fast]]
line ""
line [format "%-10s %-6s %-5s %6s %10s %10s %10s %10s" kind corner edge pins "early min" "early mean" \
  "late mean" "late max"]
foreach kind {"scan mux" "root gate" "gate" "other"} {
  foreach corner {slow fast} {
    foreach {edge early_index late_index} {rise 5 6 fall 7 8} {
      set early {}
      set late {}
      foreach row $rows {
        if {[lindex $row 1] eq $kind && [lindex $row 4] eq $corner} {
          lappend early [lindex $row $early_index]
          lappend late [lindex $row $late_index]
        }
      }
      if {[llength $early] == 0} {
        continue
      }
      line [format "%-10s %-6s %-5s %6d %10.1f %10.1f %10.1f %10.1f" $kind $corner $edge [llength $early] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
    }
  }
}

title "Latest sinks, slow corner"
set latest {}
foreach row $rows {
  if {[lindex $row 4] eq "slow"} {
    lappend latest [list [lindex $row 0] [lindex $row 1] [lindex $row 3] \
      [expr {max([lindex $row 6], [lindex $row 8])}] [lindex $row 6] [lindex $row 8]]
  }
}
line [format "%-56s %-10s %5s %9s %9s" sink kind level rise fall]
foreach row [lrange [lsort -real -decreasing -index 3 $latest] 0 9] {
  lassign $row name kind level worst rise fall
  line [format "%-56s %-10s %5d %9.1f %9.1f" $name $kind $level $rise $fall]
}

# ------------------------------------------------------------------------------
# Slack from the port and the requirement at the clock port
# ------------------------------------------------------------------------------

# The port's budget counts from the clock's mean arrival at the registers,
# which report_arrival gives as the port's early (minimum delay) and late
# (maximum delay) arrival. Moved by the worst slack, these give the latest
# change before a capture edge and the earliest after a launch edge that
# the sinks of each clock still meet, both from the edge at the clock port.
title "Slack from the port and requirement at the clock port, ps"
line [format "%-9s %-6s %-6s %-5s %9s %9s %12s" clock corner check edge slack port budget]
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_ports scan_en]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      utl::error FLW 969 "scan_en has no arrival against $clock in the $corner corner."
    }
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from [get_ports scan_en] -to [get_clocks $clock] \
                        -path_delay $delay -scenes $corner -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          utl::error FLW 969 "No $check path from the $edge of scan_en to $clock in the $corner corner."
        }
        if {$check eq "setup"} {
          set required [expr {$period - ($late + $worst)}]
          set budget [format "%.1f before" $required]
        } else {
          set required [expr {$early - $worst}]
          set budget [format "%.1f after" $required]
        }
        line [format "%-9s %-6s %-6s %-5s %9.1f %9.1f %12s" $clock $corner $check $edge $worst \
          [expr {$check eq "setup" ? $late : $early}] $budget]
        if {$worst < 0} {
          incr failures
        }
      }
    }
  }
}

line ""
if {$failures} {
  line "FAIL slew, capacitance or slack from the port over its limit"
  close $report
  exit 1
}
line "PASS scan_en network timed at both corners within its Liberty limits and its slack"
close $report
exit
