# ==============================================================================
# place_checks.tcl              constraints and supplies of the placed design
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# True for the clock pin of a spare flop that its own cluster's tie cell holds
# low (spares.tcl)
proc spare_clock_pin {pin} {
  if {![regexp {^(spare_[A-Za-z0-9_]+)/CLK$} $pin -> name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]]
        && [string match spare_* [$driver getName]]} {
      return 1
    }
  }
  return 0
}

# check_setup writes nothing when every endpoint is timed and every port has
# its delays, so any text in the report stops the flow. The one exception is
# a spare flop's clock pin, which is unclocked on purpose.
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set sections {}
foreach line [split [string trimright [read $handle]] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> item] && [llength $sections] > 0} {
    lset sections end 1 [concat [lindex $sections end 1] [list $item]]
  } elseif {$line ne ""} {
    lappend sections [list $line {}]
  }
}
close $handle

set spare_pins 0
set gaps 0
foreach section $sections {
  lassign $section heading items
  set left {}
  foreach item $items {
    if {[string match "*unclocked register*" $heading] && [spare_clock_pin $item]} {
      incr spare_pins
    } else {
      lappend left $item
    }
  }
  if {[llength $left] > 0 || [llength $items] == 0} {
    incr gaps
  }
}
puts "check_setup: $spare_pins spare flop clock pins held low are set apart"
if {$gaps > 0} {
  utl::error FLW 940 "Constraint gaps after placement, see $report."
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 941 "$open_pins supply pins are not connected."
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
