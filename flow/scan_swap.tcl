# ==============================================================================
# scan_swap.tcl                 flip-flops to scan flip-flops
# ==============================================================================

set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set skipped  {}

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, of the same drive and
# threshold voltage. The database refuses to swap masters with more pins, so
# each flop is made anew under its own name and joined to the same nets.
foreach inst [$block getInsts] {
  set cell   [$inst getMaster]
  set master [$cell getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    if {[$cell isSequential] && ![$cell isBlock] && ![string match ICG* $master]} {
      lappend skipped "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF$edge$drive$suffix]
  if {$scan_master eq "NULL"} {
    lappend skipped "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan swap: $swapped flip-flops replaced"
if {[llength $skipped] > 0} {
  utl::warn FLW 910 "[llength $skipped] sequential cells have no scan equivalent:"
  foreach item $skipped {
    puts "  $item"
  }
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers low, which
# would stop the shift clock of every flop behind them. Each ICG's SE goes to
# scan_en, as the four root gates' already does.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set rejoined 0
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set old_net  [$test_pin getNet]
  if {$old_net eq $scan_en} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_en
  incr rejoined

  # A tie cell left without loads goes too
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
puts "Scan swap: $rejoined clock gate test enables joined to scan_en"
