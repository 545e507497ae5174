# ==============================================================================
# cts_pre.tcl                   macro clock pins off the register tree
# ==============================================================================

# The tree builder balances the macros on a tree of their own, well ahead of
# the registers. Their clock pins are taken off here and hung on early taps of
# the register tree once it stands (macro_taps.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::macro_clock_pins] != 20} {
  utl::error FLW 960 "Found [llength $::macro_clock_pins] of the 20 macro clock pins."
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# Tree options and leaf gates from the clock settings
source $::env(FLOW_TOOL_HOOKS)
tool_cts_settings
