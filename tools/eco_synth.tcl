# ==============================================================================
# eco_synth.tcl      gatesyn mapping of an ECO patch onto spares
# ==============================================================================

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set top       ""
set source    ""
set netlist   ""
set spares    {}
set libraries {}

while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top    { set argv [lassign $argv top] }
        -out    { set argv [lassign $argv netlist] }
        -spares { set argv [lassign $argv spares] }
        -lib    { set argv [lassign $argv file]; lappend libraries $file }
        default { set source $word }
    }
}

foreach {name value} [list -top $top -out $netlist -spares $spares -lib $libraries source $source] {
    if {$value eq ""} { error "eco_synth.tcl: $name is missing" }
}
set_thread_count 1

# ------------------------------------------------------------------------------
# Spare types only
# ------------------------------------------------------------------------------

read_liberty $libraries

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $spares $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

# Ties come from the spare clusters, and no buffer stands between ports.
set ties_high [lsearch -inline -all -glob $spares TIEHI*]
set ties_low  [lsearch -inline -all -glob $spares TIELO*]
if {[llength $ties_high] && [llength $ties_low]} {
    set_tie_cells -high [list [lindex $ties_high 0] H] -low [list [lindex $ties_low 0] L]
}
set_port_buffer -none

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

read_rtl -top $top $source
synthesize -effort high -goal area
write_netlist $netlist
report_cell_usage -flat
