# ==============================================================================
# eco_metal.tcl                 metal-only change on the routed base
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# ECO_STEP=report times the routed change itself, after the final report
# has extracted it, and ECO_STEP=spares only lists the free spares.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "apply"}]

# ------------------------------------------------------------------------------
# Endpoint slack
# ------------------------------------------------------------------------------

# Registers whose next state the change makes, from the change list
set endpoints {}
if {$step ne "spares"} {
  set channel [open $::env(ECO_CHANGES)]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "endpoint"} {
      lappend endpoints [lindex $words 1]/[lindex $words 2]
    }
  }
  close $channel
}

# Worst setup and hold slack at each endpoint and corner, in ps. A pin with
# no timed path (a spare flop that is still tied) reads "-".
proc endpoint_report {file pins} {
  set channel [open $file w]
  puts $channel [format "%-56s %9s %9s %9s %9s" endpoint "setup SS" "setup FF" "hold SS" "hold FF"]
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set row [format "%-56s" $name]
    foreach {side corner} {max slow max fast min slow min fast} {
      set paths {}
      if {$pin ne ""} {
        set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
      }
      if {[llength $paths]} {
        append row [format " %9.1f" [get_property [lindex $paths 0] slack]]
      } else {
        append row [format " %9s" -]
      }
    }
    puts $channel $row
    puts $row
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Database and its extracted wires
# ------------------------------------------------------------------------------


# ------------------------------------------------------------------------------
# Spare search
# ------------------------------------------------------------------------------

# The repairs place cells of the spares' own types (HB1xp67 hold pads among
# them), so a spare is known by its mark and never by its type: a name of
# the spare script's form, every input on its own cluster's tie-low net and
# every output open. The types are counted too, to show what a search by
# type would take.
if {$step eq "spares"} {
  read_db $::env(ECO_DATABASE)
  set block [ord::get_db_block]

  set channel [open $::env(FLOW_SCRIPTS)/spares.tcl]
  set text [read $channel]
  close $channel
  if {![regexp {set spare_vt\s+(\S+)} $text -> spare_vt] || ![regexp {set spare_mix \{([^\}]*)\}} $text -> mix]} {
    utl::error FLW 975 "Spare search: no spare_vt or spare_mix in $::env(FLOW_SCRIPTS)/spares.tcl"
  }
  set types {}
  foreach {type cell count} $mix {
    dict set types ${cell}_ASAP7_75t_$spare_vt $type
  }

  set pattern {^spare_(.+)_(\d\d)_([a-z0-9]+)(_\d+)?$}
  set found {}
  set faults {}
  array unset by_type
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set marked [regexp $pattern $name -> region cluster type]
    if {[dict exists $types $master]} {
      set kind [expr {$marked ? "spare" : [regexp {^(hold|rebuffer|split|input|output|place|repair|wire|load_slew|max_length|fanout)} $name] ? "repair" : "other"}]
      dict incr by_type($master) $kind
      dict incr by_type($master) all
    }
    if {!$marked} {
      continue
    }
    set tie spare_${region}_${cluster}_tielo
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set source ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set source [string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName]
            }
          }
        }
        if {$source ne "$tie/L"} {
          lappend faults "$name/$pin is held by [expr {$source eq {} ? {nothing} : $source}], not by $tie/L"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads 0
        foreach other [$net getITerms] {
          if {$other ne $iterm && ![string match "spare_${region}_${cluster}_*" [string map {\\ {}} [[$other getInst] getName]]]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
        if {$type ne "tielo" || $loads} {
          lappend faults "$name/$pin drives the live net [$net getName] ($loads loads outside its cluster)"
        }
      }
    }
    lappend found [list $name $master]
  }

  puts [format "%-24s %7s %7s %7s %7s" "type (search by type)" cells spares repair other]
  foreach master [lsort [dict keys $types]] {
    set counts [expr {[info exists by_type($master)] ? $by_type($master) : {}}]
    set row [format "%-24s" $master]
    foreach kind {all spare repair other} {
      append row [format " %7d" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
    }
    puts $row
  }

  set channel [open $::env(ECO_SPARES_LIST) w]
  foreach item $found {
    puts $channel [join $item]
  }
  close $channel

  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  set expected $::env(ECO_SPARE_COUNT)
  if {[llength $faults]} {
    file delete $::env(ECO_SPARES_LIST)
    utl::error FLW 976 "Spare search: [llength $faults] faults in [llength $found] marked cells, a spare must have its inputs tied and drive no live net"
  }
  if {[llength $found] != $expected} {
    file delete $::env(ECO_SPARES_LIST)
    utl::error FLW 977 "Spare search: [llength $found] spares found, $expected expected"
  }
  puts "Spare search: [llength $found] spares found, inputs tied low, outputs open"
  exit
}
if {$step eq "report"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_db $::env(ECO_DATABASE)
  set spef $::env(ECO_SPEF)
}
source $::env(LAYER_PARASITICS_FILE)
foreach pass {tree timing} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$pass eq "tree"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_CONSTRAINTS)
  }
}

if {$step eq "report"} {
  endpoint_report $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_endpoints_after.rpt $endpoints
  exit
}

timing_summary 6_$::env(ECO_NAME)_before
endpoint_report $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_endpoints_before.rpt $endpoints

set block [ord::get_db_block]
array unset before
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

proc eco_iterm {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "ECO: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc eco_net {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "ECO: no net $net_name"
  }
  return $net
}

# Spares and their tie nets are dont_touch in the base. The mark is lifted
# for the edit and set again afterwards.
set ::held {}
proc eco_release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# Spares that the search found
set free [dict create]
set channel [open $::env(ECO_SPARES_LIST)]
while {[gets $channel line] >= 0} {
  dict set free [lindex $line 0] [lindex $line 1]
}
close $channel

global_route -start_incremental

set touched [dict create]
set spares 0
set channel [open $::env(ECO_CHANGES)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    create_net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 984 "ECO line $number: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    spare {
      lassign $words keyword inst_name master
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 985 "ECO line $number: no spare $inst_name of type $master"
      }
      if {![dict exists $free $inst_name]} {
        utl::error FLW 978 "ECO line $number: $inst_name is not a free spare of the search"
      }
      incr spares
    }
    disconnect {
      lassign $words keyword inst_name pin_name old_name
      set iterm [eco_iterm $block $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $old_name} {
        utl::error FLW 986 "ECO line $number: $inst_name/$pin_name is not on $old_name"
      }
      eco_release $net
      eco_release [$iterm getInst]
      $iterm disconnect
      dict set touched $old_name 1
    }
    connect {
      lassign $words keyword inst_name pin_name net_name
      set iterm [eco_iterm $block $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 987 "ECO line $number: $inst_name/$pin_name is still connected"
      }
      set net [eco_net $block $net_name]
      eco_release $net
      eco_release [$iterm getInst]
      $iterm connect $net
      dict set touched $net_name 1
    }
    endpoint {
    }
    default {
      utl::error FLW 988 "ECO line $number not understood: $line"
    }
  }
}
close $channel
foreach object [lsort -unique $::held] {
  $object setDoNotTouch 1
}
puts "ECO: $spares spares taken, [dict size $touched] nets to route again"

# Every touched net is routed anew, since a pin left its wire or joined it.
foreach name [dict keys $touched] {
  set wire [[eco_net $block $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Nets whose pins have no access point in the base wiring stop the router
# (DRT-1231). ECO_REROUTE lists such nets, which are routed again too.
if {[info exists ::env(ECO_REROUTE)]} {
  foreach name $::env(ECO_REROUTE) {
    set wire [[eco_net $block $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# No filler removal and no legalization: the change must not move a cell.
set drc_report $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  utl::error FLW 980 "ECO: the router left violations or wrote no report, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_antennas.log

# ------------------------------------------------------------------------------
# Cells as they stood
# ------------------------------------------------------------------------------

set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![info exists before($name)] || $before($name) ne $now} {
    puts "ECO: $name differs from the base: $now"
    incr moved
  }
}
if {$moved || $count != [array size before]} {
  utl::error FLW 989 "ECO: $moved cells new, moved or changed, $count cells against [array size before]"
}
puts "ECO: all $count cells in their base places and types"

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
