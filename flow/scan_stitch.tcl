# ==============================================================================
# scan_stitch.tcl               scan chains by location after global placement
# ==============================================================================

set block  [ord::get_db_block]
set chains 16

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return $clock
      }
    }
  }
  utl::error FLW 930 "No clock is defined on port $port."
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [scan_flops [clock_of_port clk]]
set ring_flops [scan_flops [clock_of_port ring_clk]]
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_total} {
  utl::error FLW 931 "Of $scan_total scan flops [llength $core_flops] are on clk\
    and [llength $ring_flops] on ring_clk."
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Slices of equal count from north to south, each walked as a snake of two
# lanes, so that a chain starts and ends at the west edge. Within a lane the
# flops of one gate domain follow each other (SCAN_GROUP_DOMAINS), because a
# shift path between two domains sees their skew and needs hold buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      return [$gate getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [$gate getName]
    }
    set net [[$gate findITerm A] getNet]
  }
  return none
}

proc lane {placed direction} {
  if {!$::env(SCAN_GROUP_DOMAINS)} {
    return [lsort -integer $direction -index 1 $placed]
  }
  array set sum {}
  array set count {}
  foreach item $placed {
    set domain [lindex $item 3]
    set sum($domain) [expr {[info exists sum($domain)] ? $sum($domain) + [lindex $item 1] : [lindex $item 1]}]
    incr count($domain)
  }
  set keyed [lmap item $placed {
    set domain [lindex $item 3]
    list {*}$item [expr {$sum($domain) / $count($domain)}]
  }]
  set keyed [lsort -integer $direction -index 1 $keyed]
  set keyed [lsort -dictionary -index 3 $keyed]
  return [lsort -real $direction -index 4 $keyed]
}

proc snake {flops} {
  set placed [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y [clock_domain $inst]
  }]
  set placed [lsort -integer -decreasing -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set upper [lane [lrange $placed 0 [expr {$half - 1}]] -increasing]
  set lower [lane [lrange $placed $half end] -decreasing]
  return [lmap item [concat $upper $lower] {lindex $item 0}]
}

# A flop whose D input cone, within eight cells, starts at a flop of the other
# clock domain or at an asynchronous reset port receives a crossing. This takes
# in the synchronous reset gate in front of a synchronizer's first stage.
proc crossing_receiver {inst domain_of} {
  upvar $domain_of domain
  set own $domain([$inst getName])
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
        if {[info exists domain($name)]} {
          if {$domain($name) ne $own} {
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

set by_height [lsort -integer -decreasing -index 1 [lmap inst $core_flops {
  list $inst [lindex [$inst getLocation] 1]
}]]
set per_chain [expr {double([llength $by_height]) / $chains}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last  [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend order [snake [lmap item [lrange $by_height $first $last] {lindex $item 0}]]
}
lappend order [snake $ring_flops]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

array unset domain
foreach inst $core_flops {
  set domain([$inst getName]) clk
}
foreach inst $ring_flops {
  set domain([$inst getName]) ring_clk
}

# A synchronizer's first stage may not drive a scan output: it is moved ahead
# of the nearest flop before it that receives no crossing.
for {set chain 0} {$chain <= $chains} {incr chain} {
  set flops [lindex $order $chain]
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {$index >= 0 && [crossing_receiver [lindex $flops $index] domain]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 932 "Scan chain $chain holds only synchronizer first stages."
  }
  if {$index != $last} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    lset order $chain $flops
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "Scan port $name is missing."
  }
  return $bterm
}

set dropped {}
for {set chain 0} {$chain <= $chains} {incr chain} {
  if {$chain < $chains} {
    set scan_in  [scan_port "scan_in\[$chain\]"]
    set scan_out [scan_port "scan_out\[$chain\]"]
  } else {
    set scan_in  [scan_port scan_ring_in]
    set scan_out [scan_port scan_ring_out]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst [lindex $order $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }

  # The RTL ties the scan outputs low until now.
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    lappend dropped $tie_net
  }
  $scan_out connect $net
  puts [format "Scan chain %2d: %5d flops, %s to %s" $chain \
    [llength [lindex $order $chain]] [$scan_in getName] [$scan_out getName]]
}

# Tie cells and nets left without loads
foreach net [lsort -unique $dropped] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The ports were buffered before the chains existed, and inputs under case
# analysis get no buffer there, so the scan ports and scan_en get one each
# here, at their pins. Detailed placement makes the places legal.
proc buffer_port {name} {
  set block  [ord::get_db_block]
  lassign {BUFx2_ASAP7_75t_L A Y} cell input output
  set bterm  [scan_port $name]
  set base   [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${base}_buffer]
  set net    [$bterm getNet]
  set inner  [odb::dbNet_create $block ${base}_buffered]

  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $inner

  set core [$block getCoreArea]
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffered {scan_en scan_ring_in scan_ring_out}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend buffered "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $buffered {
  buffer_port $name
}
global_connect
puts "Port buffers: [llength $buffered] scan ports"

estimate_parasitics -placement
