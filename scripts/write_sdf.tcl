# ==============================================================================
# write_sdf.tcl          typical-corner SDF of a routed netlist
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs from the environment
# ------------------------------------------------------------------------------

proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdf: $name is not set"
  }
  set path $::env($name)
  if {![file readable $path] || [file size $path] == 0} {
    error "write_sdf: $name file '$path' is missing or empty"
  }
  return $path
}

set netlist   [need_file SDF_NETLIST]
set spef      [need_file SDF_SPEF]
set sdc       [need_file SDF_SDC]
set flow_home $::env(FLOW_HOME)
set out       $::env(SDF_OUT)
set top       [expr {[info exists ::env(SDF_TOP)] ? $::env(SDF_TOP) : "rlc_slice"}]

# ------------------------------------------------------------------------------
# Libraries at the typical corner
# ------------------------------------------------------------------------------

# The same views as the power runs, so delays and power share one corner.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "write_sdf: expected one $group $vt TT library in $lib_dir, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

read_verilog $netlist
link_design $top

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# The power runs are nominal, so the OCV derates of the constraints go.
unset_timing_derate

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

# Every instance keeps its own flavour here. The simulation copy of the
# netlist names RVT twins, so the make rule renames CELLTYPE afterwards.
write_sdf -divider / -digits 4 -include_typ -no_timestamp -no_version $out
puts "write_sdf: wrote $out"
