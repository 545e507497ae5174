# ==============================================================================
# eq.tcl          eqcheck proof of a netlist against the RTL
# ==============================================================================

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set top        ""
set netlist    ""
set work       ""
set hints      ""
set scan       0
set wall       3600
set threads    4
set libraries  {}
set includes   {}
set parameters {}
set sources    {}

while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top     { set argv [lassign $argv top] }
        -netlist { set argv [lassign $argv netlist] }
        -work    { set argv [lassign $argv work] }
        -hints   { set argv [lassign $argv hints] }
        -scan    { set scan 1 }
        -wall    { set argv [lassign $argv wall] }
        -threads { set argv [lassign $argv threads] }
        -lib     { set argv [lassign $argv file]; lappend libraries $file }
        -include { set argv [lassign $argv dir];  lappend includes $dir }
        -param   { set argv [lassign $argv pair]; lappend parameters $pair }
        default  { lappend sources $word }
    }
}

foreach {name value} [list -top $top -netlist $netlist -work $work -lib $libraries sources $sources] {
    if {$value eq ""} { error "eq.tcl: $name is missing" }
}
foreach file [concat [list $netlist] $libraries $sources] {
    if {![file isfile $file]} { error "eq.tcl: $file not found" }
}

# ------------------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in

# Stitched chains drive the scan outputs, which the RTL ties low. They are
# taken off the reference and off a copy of the netlist, and scan_en is held
# at 0 so that only the functional paths are compared.
set scan_outputs {scan_out scan_ring_out}

set text [read [set channel [open $netlist]]]
close $channel
if {$scan} {
    foreach port $scan_outputs {
        set count [regsub -all "(\\s)output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text "\\1wire \\2$port;" text]
        if {$count != 1} { error "eq.tcl: output $port not found once in $netlist" }
        if {![regsub "(module\\s+$top\\s*\\(\[^;\]*?)\\m$port\\M\\s*,?" $text {\1} text]} {
            error "eq.tcl: $port not in the port list of $top"
        }
        regsub {,(\s*\))} $text {\1} text
    }
}
set channel [open $work/in/$top.v w]
puts -nonewline $channel $text
close $channel

if {$hints ne ""} {
    file copy $hints $work/in/hints
}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

set command [list gatesyn ref --top $top -o $work/in/ref.v --findings $work/ref.findings]
foreach file $libraries {
    lappend command --lib $file
}
foreach dir $includes {
    lappend command -I $dir
}
foreach pair $parameters {
    lappend command -G $pair
}
if {$scan} {
    foreach port $scan_outputs {
        lappend command --remove-port $port
    }
}
if {[catch {exec {*}$command {*}$sources >& $work/ref.log}]} {
    puts [exec tail -20 $work/ref.log]
    error "eq.tcl: the reference was not written"
}

# An x, undriven net or case without a default in the RTL may take any value
# in the netlist. Only then does the job let an x of the reference pass.
set golden_x free
set channel [open $work/ref.findings]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "eq.tcl: finding '$line', so golden_x is dont_care"
    }
}
close $channel

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

set quoted [lmap file $libraries { format '%s' [file normalize $file] }]

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
if {$hints ne ""} {
    puts $job "hints: \['in/hints'\]"
}
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 is a proof. 2 (no answer) and every other code fail.
cd $work
set status [catch {exec eqcheck --config job.yaml >& run.log} result options]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
puts [exec tail -15 run.log]
puts "eq.tcl: eqcheck exit $code in $work"
exit $code
