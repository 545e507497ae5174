# ==============================================================================
# scan_restitch.tcl             scan order by clock arrival after the tree
# ==============================================================================

namespace eval scan_restitch {
  variable core_chains 16

  proc ports {chain} {
    variable core_chains
    if {$chain < $core_chains} {
      return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    return {scan_ring_in scan_ring_out}
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    utl::error FLW 949 "[$inst getName] has no output."
  }

  proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    expr {$loads + [llength [$net getBTerms]]}
  }

  # Flops of one chain in shift order, walked back from the scan output
  # through buffers and inverters as scripts/scan_chains.py does. The
  # buffers passed are returned too.
  proc trace {chain} {
    lassign [ports $chain] in_name out_name
    set block [ord::get_db_block]
    set scan_out [$block findBTerm $out_name]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
      utl::error FLW 940 "Scan port $out_name is missing or unconnected."
    }
    set flops {}
    set buffers {}
    set net [$scan_out getNet]
    for {set steps 0} {$steps < 100000} {incr steps} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $in_name} {
          return [list [lreverse $flops] $buffers]
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        utl::error FLW 941 "Scan chain $chain: net [$net getName] has no driver."
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops $inst
        set next SI
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend buffers $inst
        set next A
      } else {
        utl::error FLW 942 "Scan chain $chain passes [$inst getName] ($master)."
      }
      set net [[$inst findITerm $next] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 941 "Scan chain $chain: [$inst getName]/$next is unconnected."
      }
    }
    utl::error FLW 943 "Scan chain $chain does not reach $in_name."
  }

  # Gate domain of a flop, as scan_stitch.tcl finds it: the first cell above
  # the clock pin that is no buffer or inverter
  proc gate_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        return [$net getName]
      }
      set gate [$driver getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$gate getMaster] getName]]} {
        return [$gate getName]
      }
      set net [[$gate findITerm A] getNet]
    }
    return none
  }

  # Rising clock arrival at a flop at the slow corner, midway between early
  # and late
  proc arrival {inst clock} {
    lassign [window [$inst findITerm CLK] $clock slow] early late
    expr {($early + $late) / 2.0}
  }

  proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc distance {from to} {
    variable place
    lassign $place($from) x1 y1
    lassign $place($to) x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
  }

  proc wire {flops} {
    set length 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      incr length [distance $from $to]
    }
    return $length
  }

  # Links that shift from an earlier-clocked flop into one clocked more than
  # the tolerance later
  proc late_links {flops} {
    variable time
    variable tolerance
    set count 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      if {$time($to) - $time($from) > $tolerance} {
        incr count
      }
    }
    return $count
  }

  # Hold skew of a link at the fast corner: the capture flop's late clock
  # arrival less the launch flop's early one, less the reconvergence credit
  # at the last clock cell that both share. Hold repair pads the links on
  # which this comes near the flop's clock-to-output time.
  proc hold_skew {from to} {
    variable known
    if {[info exists known($from,$to)]} {
      return $known($from,$to)
    }
    variable early
    variable late
    variable path
    variable credit
    set shared ""
    foreach cell $path($from) {
      if {[lsearch -exact $path($to) $cell] >= 0} {
        set shared $cell
        break
      }
    }
    set skew [expr {$late($to) - $early($from)}]
    if {$shared ne ""} {
      set skew [expr {$skew - $credit($shared)}]
    }
    set known($from,$to) $skew
  }

  proc hold_late_links {flops} {
    variable hold_limit
    set count 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      if {[hold_skew $from $to] > $hold_limit} {
        incr count
      }
    }
    return $count
  }

  # Sum of the hold skew above the tolerance over a row of links
  proc lateness {flops} {
    variable hold_tolerance
    set sum 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      set sum [expr {$sum + max(0.0, [hold_skew $from $to] - $hold_tolerance)}]
    }
    return $sum
  }

  # Early and late rising arrival at a pin at one corner
  proc window {iterm clock scene} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      return [list $early $late]
    }
    utl::error FLW 944 "No arrival of $clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
      at the $scene corner."
  }

  # Clock cells above a flop, nearest first, each with its reconvergence
  # credit at the fast corner
  proc clock_path {inst clock} {
    variable credit
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      lappend cells $cell
      if {![info exists credit($cell)]} {
        lassign [window $driver $clock fast] early late
        set credit($cell) [expr {$late - $early}]
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    return $cells
  }

  # Runs of one gate domain between a chain's first and last flop, as
  # pairs of first and last index
  proc domain_runs {flops} {
    variable domain
    set runs {}
    set last [expr {[llength $flops] - 1}]
    set start 1
    while {$start < $last} {
      set end $start
      while {$end + 1 < $last
             && $domain([lindex $flops [expr {$end + 1}]]) eq $domain([lindex $flops $start])} {
        incr end
      }
      lappend runs [list $start $end]
      set start [expr {$end + 1}]
    }
    return $runs
  }

  # A flop whose D input cone, within eight cells, starts at a flop of the
  # other clock or at an asynchronous reset port receives a crossing, as in
  # scan_stitch.tcl.
  proc crossing_receiver {inst} {
    variable clock_of
    set own $clock_of([$inst getName])
    set nets [list [[$inst findITerm D] getNet]]
    array set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [info exists seen($net)]} {
          continue
        }
        set seen($net) 1
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] in {rst_n ring_rst_n}} {
            return 1
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          set name [$driver getName]
          if {[info exists clock_of($name)]} {
            if {$clock_of($name) ne $own} {
              return 1
            }
          } elseif {![[$driver getMaster] isSequential]} {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return 0
  }

  # Flops of one segment in the new order. The flops are grouped by their
  # leaf clock net, the groups go by falling mean arrival, and groups whose
  # means lie within the tolerance of the band's first are taken as one band.
  # Each band is walked from the nearest flop on, to keep the wire short.
  proc order_segment {flops previous} {
    variable time
    variable leaf
    variable tolerance
    array set members {}
    foreach inst $flops {
      lappend members($leaf($inst)) $inst
    }
    set groups {}
    foreach {net list} [array get members] {
      set sum 0.0
      foreach inst $list {
        set sum [expr {$sum + $time($inst)}]
      }
      lappend groups [list $net [expr {$sum / [llength $list]}] $list]
    }
    set groups [lsort -real -decreasing -index 1 $groups]

    set bands {}
    set band {}
    set top ""
    foreach group $groups {
      lassign $group net mean list
      if {$top ne "" && $top - $mean > $tolerance} {
        lappend bands $band
        set band {}
        set top ""
      }
      if {$top eq ""} {
        set top $mean
      }
      lappend band {*}$list
    }
    lappend bands $band

    set order {}
    set here $previous
    foreach band $bands {
      while {[llength $band] > 0} {
        set best 0
        set best_length ""
        for {set index 0} {$index < [llength $band]} {incr index} {
          set length [distance $here [lindex $band $index]]
          if {$best_length eq "" || $length < $best_length} {
            set best $index
            set best_length $length
          }
        }
        set here [lindex $band $best]
        lappend order $here
        set band [lreplace $band $best $best]
      }
    }
    return $order
  }

  # Lateness removed and wire added where a stretch of a chain is replaced
  proc judge {flops first last changed} {
    set around [lrange $flops [expr {$first - 1}] [expr {$last + 1}]]
    set after [concat [lrange $around 0 0] $changed [lrange $around end end]]
    list [expr {[lateness $around] - [lateness $after]}] [expr {[wire $after] - [wire $around]}]
  }

  # The choice that removes the most lateness and then adds the least wire
  proc best {flops first last choices} {
    set best ""
    foreach changed $choices {
      lassign [judge $flops $first $last $changed] saved added
      if {$best eq "" || $saved > [lindex $best 1] + 1e-6
          || (abs($saved - [lindex $best 1]) <= 1e-6 && $added < [lindex $best 2])} {
        set best [list $changed $saved $added]
      }
    }
    return $best
  }

  # A run reversed or ordered again
  proc reorder {flops first last} {
    set run [lrange $flops $first $last]
    best $flops $first $last [list [lreverse $run] \
      [order_segment $run [lindex $flops [expr {$first - 1}]]]]
  }

  # Two neighbouring blocks of runs swapped, each forwards or backwards
  proc swap {flops first middle last} {
    set ahead [lrange $flops $first $middle]
    set behind [lrange $flops [expr {$middle + 1}] $last]
    set choices {}
    foreach one [list $behind [lreverse $behind]] {
      foreach two [list $ahead [lreverse $ahead]] {
        lappend choices [concat $one $two]
      }
    }
    best $flops $first $last $choices
  }

  # Candidates of one kind are ranked by lateness removed per wire added and
  # taken in that order while the allowance lasts, no two that touch in one
  # pass, each judged again against the order as it then stands.
  proc take {kind candidates} {
    upvar 1 order order spent spent allowance allowance
    set taken 0
    array set touched {}
    foreach candidate [lsort -real -decreasing -index end $candidates] {
      set chain [lindex $candidate 0]
      set bounds [lrange $candidate 1 end-1]
      set first [lindex $bounds 0]
      set last [lindex $bounds end]
      set clear 1
      for {set index [expr {$first - 1}]} {$index <= $last + 1} {incr index} {
        if {[info exists touched($chain,$index)]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set flops [lindex $order $chain]
      lassign [$kind $flops {*}$bounds] changed saved added
      if {$saved <= 1e-6 || ($added > 0 && $spent + $added > $allowance)} {
        continue
      }
      set spent [expr {$spent + $added}]
      incr taken
      lset order $chain [lreplace $flops $first $last {*}$changed]
      for {set index [expr {$first - 1}]} {$index <= $last + 1} {incr index} {
        set touched($chain,$index) 1
      }
    }
    return $taken
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Links whose slow corner arrivals lie within this many ps count as level.
set scan_restitch::tolerance 5.0

# Hold skew that a link may carry before it counts against an order, and
# the skew from which hold repair pads most links, in ps
set scan_restitch::hold_tolerance 8.0
set scan_restitch::hold_limit 10.0

# Share of the scan wire that the new order may add
set wire_allowance 0.01

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chain_count [expr {$scan_restitch::core_chains + 1}]
set before {}
set chain_buffers {}
array unset scan_restitch::clock_of
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_restitch::trace $chain] flops buffers
  if {[llength $flops] < 2} {
    utl::error FLW 945 "Scan chain $chain holds [llength $flops] flops."
  }
  lappend before $flops
  lappend chain_buffers {*}$buffers
  set clock [expr {$chain < $scan_restitch::core_chains ? "clk" : "ring_clk"}]
  foreach inst $flops {
    set scan_restitch::clock_of([$inst getName]) $clock
  }
}

array unset scan_restitch::time
array unset scan_restitch::early
array unset scan_restitch::late
array unset scan_restitch::path
array unset scan_restitch::credit
array unset scan_restitch::known
array unset scan_restitch::leaf
array unset scan_restitch::place
array unset scan_restitch::domain
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $scan_restitch::core_chains ? "clk" : "ring_clk"}]
  foreach inst [lindex $before $chain] {
    set scan_restitch::time($inst)  [scan_restitch::arrival $inst $clock]
    lassign [scan_restitch::window [$inst findITerm CLK] $clock fast] \
      scan_restitch::early($inst) scan_restitch::late($inst)
    set scan_restitch::path($inst)  [scan_restitch::clock_path $inst $clock]
    set scan_restitch::leaf($inst)  [[[$inst findITerm CLK] getNet] getName]
    set scan_restitch::place($inst) [scan_restitch::center $inst]
    set scan_restitch::domain($inst) [scan_restitch::gate_domain $inst]
  }
}

# ------------------------------------------------------------------------------
# New order within each gate domain run
# ------------------------------------------------------------------------------

# Each chain keeps its flops, its first flop and its last flop. The flops
# between fall into runs of one gate domain. A change is judged by the
# lateness that it removes from the links around it and the wire that it
# adds there, and the changes are taken by lateness removed per wire added,
# those that add no wire first, until the allowance is spent.
set wire_before 0
foreach flops $before {
  incr wire_before [scan_restitch::wire $flops]
}
set allowance [expr {$wire_allowance * $wire_before}]
set spent 0
set order $before

# Rounds of runs ordered again and of blocks of up to three runs swapped
# with their neighbours, until a round changes nothing
set reordered 0
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set candidates {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $order $chain]
    foreach run [scan_restitch::domain_runs $flops] {
      lassign $run first last
      if {$last > $first} {
        lassign [scan_restitch::reorder $flops $first $last] changed saved added
        if {$saved > 1e-6} {
          lappend candidates [list $chain $first $last [expr {$saved / max($added, 1)}]]
        }
      }
    }
  }
  set changes [scan_restitch::take scan_restitch::reorder $candidates]
  incr reordered $changes

  set candidates {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $order $chain]
    set runs [scan_restitch::domain_runs $flops]
    for {set index 0} {$index < [llength $runs]} {incr index} {
      foreach size_ahead {1 2 3} {
        foreach size_behind {1 2 3} {
          set split [expr {$index + $size_ahead - 1}]
          set end [expr {$split + $size_behind}]
          if {$end >= [llength $runs]} {
            continue
          }
          set first [lindex $runs $index 0]
          set middle [lindex $runs $split 1]
          set last [lindex $runs $end 1]
          lassign [scan_restitch::swap $flops $first $middle $last] changed saved added
          if {$saved > 1e-6} {
            lappend candidates [list $chain $first $middle $last [expr {$saved / max($added, 1)}]]
          }
        }
      }
    }
  }
  set moves [scan_restitch::take scan_restitch::swap $candidates]
  incr swapped $moves
  if {$changes + $moves == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Checks of the new order
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old [lindex $before $chain]
  set new [lindex $order $chain]
  if {[llength $new] != [llength $old] || [lsort $new] ne [lsort $old]} {
    utl::error FLW 946 "Scan chain $chain would change its flops."
  }
  if {[scan_restitch::crossing_receiver [lindex $new end]]} {
    utl::error FLW 947 "Scan chain $chain would end on [[lindex $new end] getName],\
      which receives a crossing."
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Only links that changed are stitched again, so that the buffers that
# placement repair put on the others stay.
set relinked 0
foreach old $before new $order {
  array unset predecessor
  foreach from [lrange $old 0 end-1] to [lrange $old 1 end] {
    set predecessor($to) $from
  }
  foreach from [lrange $new 0 end-1] to [lrange $new 1 end] {
    if {$predecessor($to) eq $from} {
      continue
    }
    set output [$from findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$from getName]_scan"]
      $output connect $net
    }
    set scan_input [$to findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    incr relinked
  }
}

# Buffers of the old links that now drive nothing, back towards the flop
set removed 0
set pending $chain_buffers
array unset gone
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    if {[info exists gone($inst)]} {
      continue
    }
    set output [[scan_restitch::output_of $inst] getNet]
    if {$output ne "NULL" && [scan_restitch::loads_of $output] > 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set gone($inst) 1
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input eq "NULL" || [scan_restitch::loads_of $input] > 0} {
      continue
    }
    set driver [scan_restitch::driver_of $input]
    if {$driver ne "" && [lsearch -exact $chain_buffers [$driver getInst]] >= 0} {
      lappend next [$driver getInst]
    }
  }
  set pending $next
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set wire_after 0
set late_before 0
set late_after 0
set hold_before 0
set hold_after 0
set flop_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_restitch::trace $chain] flops buffers
  set old [lindex $before $chain]
  if {[llength $flops] != [llength $old] || [lsort $flops] ne [lsort $old]} {
    utl::error FLW 948 "Scan chain $chain holds [llength $flops] flops after stitching,\
      [llength $old] before."
  }
  if {[scan_restitch::crossing_receiver [lindex $flops end]]} {
    utl::error FLW 947 "Scan chain $chain ends on [[lindex $flops end] getName],\
      which receives a crossing."
  }
  set wire_old [scan_restitch::wire $old]
  set wire_new [scan_restitch::wire $flops]
  set late_old [scan_restitch::late_links $old]
  set late_new [scan_restitch::late_links $flops]
  incr wire_after $wire_new
  incr late_before $late_old
  incr late_after $late_new
  incr hold_before [scan_restitch::hold_late_links $old]
  incr hold_after [scan_restitch::hold_late_links $flops]
  incr flop_total [llength $flops]
  puts [format "Scan chain %2d: %5d flops, wire %8.1f to %8.1f um, late links %4d to %4d" \
    $chain [llength $flops] [expr {double($wire_old) / $dbu}] [expr {double($wire_new) / $dbu}] \
    $late_old $late_new]
}
puts [format "Scan order by arrival: %d chains, %d flops, %d runs ordered again, %d blocks\
  of runs swapped, %d links stitched again, %d buffers removed" $chain_count $flop_total \
  $reordered $swapped $relinked $removed]
puts [format "Scan wire: %.1f um before, %.1f um after (%+.2f%%)" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
  [expr {100.0 * ($wire_after - $wire_before) / $wire_before}]]
puts [format "Late links (capture over %.0f ps after launch at the slow corner): %d before, %d after" \
  $scan_restitch::tolerance $late_before $late_after]
puts [format "Links with over %.0f ps of hold skew at the fast corner: %d before, %d after" \
  $scan_restitch::hold_limit $hold_before $hold_after]
