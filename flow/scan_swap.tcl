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
