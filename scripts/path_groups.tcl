# ==============================================================================
# path_groups.tcl               setup slack by path group at the slow corner
# ==============================================================================

# Run through the flow's run target with PATH_GROUPS_DATABASE (a placed or
# routed database), PATH_GROUPS_NAME (the report's name) and, once routed,
# PATH_GROUPS_SPEF. PATH_GROUPS_CLOCKS is ideal before the tree and
# propagated after it, and PATH_GROUPS_ESTIMATE (placement or
# global_routing) gives the wires before extraction, as the flow's own steps
# time them.
#
# Every setup endpoint is timed at the slow corner. Endpoints with a slack
# under PATH_GROUPS_MARGIN ps (0 unless set) are grouped. An endpoint's group is
# the pair of units of its worst path, start and end, with the lanes merged:
# a unit is the chain of u_* instance names (u_lane*.u_dec.u_parser), a macro
# is "macro" with its unit, and a port is "port" with its prefix. The report
# lists for each group the failing endpoints, those under the margin, the
# worst and the total negative slack and its worst register pairs; then a histogram of every
# endpoint's slack in 25 ps bins and the threshold-voltage mix of the cells.
# An endpoint that cannot be named or grouped stops the script.

if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(PATH_GROUPS_DATABASE)
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built [expr {$::env(PATH_GROUPS_CLOCKS) eq "propagated"}]

  # The port budgets find the mean clock arrival from the wires as they
  # stand, and a load that the constraints set is timed right only once the
  # parasitics are read again after them.
  foreach pass {tree timing} {
    if {[info exists ::env(PATH_GROUPS_SPEF)] && $::env(PATH_GROUPS_SPEF) ne ""} {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(PATH_GROUPS_SPEF)
      }
    } else {
      estimate_parasitics -$::env(PATH_GROUPS_ESTIMATE)
    }
    if {$pass eq "tree"} {
      read_sdc $::env(FLOW_CONSTRAINTS)
    }
  }
}

namespace eval path_groups {
  variable bin 25.0

  # Unit of an instance name: its leading u_* names, lanes merged
  proc unit_of {name} {
    set parts [split [string map {\\ {} / .} $name] .]
    set unit {}
    foreach part [lrange $parts 0 end-1] {
      if {![string match u_* $part]} {
        break
      }
      lappend unit [regsub {^u_lane[0-9]+$} $part u_lane*]
    }
    if {$unit eq ""} {
      return top
    }
    return [join $unit .]
  }

  # Register of an instance name: its last name without bit index or suffix
  proc register_of {name} {
    set last [lindex [split [string map {\\ {} / .} $name] .] end]
    regsub {\$_[A-Z0-9_]+_$} $last {} last
    regsub {(\[[0-9]+\])+$} $last {} last
    regsub {_reg$} $last {} last
    regsub {_[0-9]+$} $last {} last
    return $last
  }

  # Side of a path: kind (reg, macro, port, gate), unit and register
  proc side {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      regsub {\[[0-9]+\]$} $name {} port
      regsub {^((lnk|pix|ring|scan)_[a-z]+[0-9]*)_.*$} $port {\1} prefix
      return [list port "port $prefix" $port]
    }
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      return [list macro "macro [unit_of $inst_name]" [$master getName]]
    }
    return [list reg [unit_of $inst_name] [register_of $inst_name]]
  }
}

set report_name $::env(PATH_GROUPS_NAME)
set margin [expr {[info exists ::env(PATH_GROUPS_MARGIN)] ? double($::env(PATH_GROUPS_MARGIN)) : 0.0}]
set out [open $::env(REPORTS_DIR)/${report_name}_path_groups.rpt w]
proc emit {line} {
  global out
  puts $out $line
  puts $line
}

set paths [find_timing_paths -path_delay max -scenes slow \
             -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "path_groups: no setup path at the slow corner"
}

array set failing {}
array set near {}
array set worst {}
array set total {}
array set regs {}
set all_slacks {}
set design_worst ""
set design_total 0.0
set design_failing 0
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  if {![string is double -strict $slack]} {
    error "path_groups: unreadable slack '$slack'"
  }
  lappend all_slacks $slack
  if {$design_worst eq "" || $slack < $design_worst} {
    set design_worst $slack
  }
  if {$slack >= $margin} {
    continue
  }
  lassign [path_groups::side [get_property $path startpoint]] s_kind s_unit s_reg
  lassign [path_groups::side [get_property $path endpoint]] e_kind e_unit e_reg
  set group "$s_unit -> $e_unit"
  if {![info exists failing($group)]} {
    set failing($group) 0
    set near($group) 0
    set worst($group) $slack
    set total($group) 0.0
  }
  incr near($group)
  if {$slack < 0} {
    incr design_failing
    set design_total [expr {$design_total + $slack}]
    incr failing($group)
    set total($group) [expr {$total($group) + $slack}]
  }
  if {$slack < $worst($group)} {
    set worst($group) $slack
  }
  set key "$group|$s_reg -> $e_reg"
  if {![info exists regs($key)]} {
    set regs($key) [list 0 $slack]
  }
  lassign $regs($key) count low
  set regs($key) [list [incr count] [expr {min($low, $slack)}]]
}

emit "path groups of $report_name, setup at the slow corner"
emit [format "endpoints %d, failing %d, worst %.1f ps, total %.1f ps" \
  [llength $all_slacks] $design_failing $design_worst $design_total]
emit ""
emit [format "endpoints under the margin of %.0f ps by group of their worst path" $margin]
emit [format "%-58s %8s %8s %9s %11s" group failing "< margin" "worst ps" "total ps"]
set order {}
foreach group [array names failing] {
  lappend order [list $group $worst($group)]
}
foreach item [lsort -real -index 1 $order] {
  set group [lindex $item 0]
  emit [format "%-58s %8d %8d %9.1f %11.1f" $group $failing($group) $near($group) $worst($group) $total($group)]
  set rows {}
  foreach key [array names regs "$group|*"] {
    lassign $regs($key) count low
    lappend rows [list [lindex [split $key |] 1] $count $low]
  }
  foreach row [lrange [lsort -real -index 2 $rows] 0 4] {
    lassign $row name count low
    emit [format "    %-54s %8s %8d %9.1f" $name "" $count $low]
  }
}

emit ""
emit "slack histogram, every endpoint, 25 ps bins (lower edge)"
array set bins {}
foreach slack $all_slacks {
  set edge [expr {int(floor($slack / $path_groups::bin) * $path_groups::bin)}]
  if {$edge > 200} {
    set edge 225
  }
  if {![info exists bins($edge)]} {
    set bins($edge) 0
  }
  incr bins($edge)
}
foreach edge [lsort -integer [array names bins]] {
  set label [expr {$edge == 225 ? ">= 225" : $edge}]
  emit [format "  %8s ps %7d" $label $bins($edge)]
}

emit ""
emit "threshold-voltage mix of the standard cells (no taps, fillers or macros)"
array set vt {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "path_groups: no threshold voltage in cell $name"
  }
  incr vt($flavour)
  incr cells
}
foreach flavour {L R SL} label {LVT RVT SLVT} {
  emit [format "  %-5s %7d %6.2f%%" $label $vt($flavour) [expr {100.0 * $vt($flavour) / $cells}]]
}
emit [format "  cells %7d" $cells]

# The worst paths in full, PATH_GROUPS_DETAIL of them (none unless set)
if {[info exists ::env(PATH_GROUPS_DETAIL)] && $::env(PATH_GROUPS_DETAIL) > 0} {
  emit ""
  emit "worst $::env(PATH_GROUPS_DETAIL) paths, one an endpoint"
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -group_path_count $::env(PATH_GROUPS_DETAIL) \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  emit $text
}
close $out
