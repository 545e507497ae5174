# ==============================================================================
# ir_timed.tcl                  static IR drop from simulated activity
# ==============================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1280 "ir_timed: $name is not set."
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file isfile $path] || [file size $path] == 0} {
    utl::error FLW 1281 "ir_timed: $name file '$path' is missing or empty."
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Every input is checked before the database is read.
set database      [need_file IR_DATABASE]
set spef          [need_file IR_SPEF]
set saif          [need_file IR_SAIF]
set sdc           [need_file IR_SDC]
set sources_file  [need_file IR_SOURCES]
set limits_file   [need_file IR_LIMITS]
set scope         [need IR_SCOPE]
set out_dir       [need IR_OUT]
set macro_libs    [need IR_MACRO_LIBS]
set supply_volts  [setting IR_SUPPLY_VOLTS 0.7]
set corner_volts  [setting IR_CORNER_VOLTS 0.63]
set load_scale    [setting IR_LOAD_SCALE 1.25]
set min_annotated [setting IR_MIN_ANNOTATED 90.0]
set source_size   [setting IR_SOURCE_SIZE 1.6]
set nets          [setting IR_NETS {VDD VSS}]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Feed points and macro powers
# ------------------------------------------------------------------------------

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set sources_text [read_text $sources_file]
array set feeds {}
foreach net $nets {
  set pattern "\\msources\\.${net}\\s*=\\s*\\\[((?:\\s*\\\[\[^\\\]\]*\\\]\\s*,?)*)\\s*\\\]"
  if {![regexp $pattern $sources_text -> body]} {
    utl::error FLW 1282 "ir_timed: $sources_file has no sources.$net."
  }
  set feeds($net) {}
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
    lappend feeds($net) [list $layer $x $y]
  }
  if {[llength $feeds($net)] == 0} {
    utl::error FLW 1282 "ir_timed: sources.$net of $sources_file holds no \[layer, x, y\] point."
  }
}

array set macro_mw {}
foreach {-> master value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} [read_text $limits_file]] {
  set macro_mw($master) $value
}
if {[array size macro_mw] == 0} {
  utl::error FLW 1283 "ir_timed: $limits_file gives no macro_mw."
}

# ------------------------------------------------------------------------------
# Libraries at the typical corner, design, wires
# ------------------------------------------------------------------------------

# The macro views lack the placeholder internal power of the kit's copies,
# since the macro powers of the limits are added to them below.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      utl::error FLW 1284 "ir_timed: expected one $group $vt TT library in $lib_dir, found [llength $files]."
    }
    read_liberty [lindex $files 0]
  }
}
foreach path $macro_libs {
  if {![file isfile $path]} {
    utl::error FLW 1281 "ir_timed: macro view '$path' is missing."
  }
  read_liberty $path
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# The solver takes each layer's sheet resistance from the database, where the
# platform gives none. They come from the platform's wire figures per um
# times the layer's width, and M8 and M9, which it leaves out, take M7's.
set tech [[ord::get_db] getTech]
set figures [dict create]
foreach {-> kind layer kohms} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} [read_text $::env(PLATFORM_DIR)/setRC.tcl]] {
  set width [expr {$kind eq "layer" ? [[$tech findLayer $layer] getWidth] / double($dbu) : 1.0}]
  dict set figures $layer [expr {1000.0 * $kohms * $width}]
}
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $figures $like]} {
    utl::error FLW 1284 "ir_timed: the platform's setRC.tcl gives no resistance of $like."
  }
  dict set figures $layer [dict get $figures $like]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $figures $layer]} {
    utl::error FLW 1284 "ir_timed: no resistance of $layer."
  }
  [$tech findLayer $layer] setResistance [dict get $figures $layer]
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The simulator records nets, not the pins of kit cells, so every pin of a
# recorded net takes the net's activity. read_saif covers the ports.
read_saif -scope $scope $saif

set net_by_name [dict create]
foreach net [get_nets *] {
  dict set net_by_name [string map {\\ {}} [get_full_name $net]] $net
}

set handle [open $saif]
set path {}
set blocks {}
set duration 0
set unit 0.0
set nets_read 0
set nets_unknown 0
set pins_annotated 0
set scope_path [split $scope /]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    lappend blocks instance
  } elseif {[regexp {^\((NET|PORT)$} $line]} {
    lappend blocks list
  } elseif {$line eq ")"} {
    if {[lindex $blocks end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set blocks [lrange $blocks 0 end-1]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> value]} {
    set duration $value
  } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> multiplier suffix]} {
    set unit [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $suffix]}]
  } elseif {[regexp {^\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TC|IG)\s+\d+\))+)\)$} $line -> name states]} {
    if {$path ne $scope_path} {
      continue
    }
    if {$duration == 0 || $unit == 0.0} {
      utl::error FLW 1285 "ir_timed: $saif gives nets before DURATION and TIMESCALE."
    }
    set counts [dict create T1 0 TC 0]
    foreach {-> state value} [regexp -all -inline {\((\w+)\s+(\d+)\)} $states] {
      dict set counts $state $value
    }
    incr nets_read
    set name [string map {\\ {}} $name]
    if {![dict exists $net_by_name $name]} {
      incr nets_unknown
      continue
    }
    set pins [get_pins -quiet -of_objects [dict get $net_by_name $name]]
    if {[llength $pins] == 0} {
      continue
    }
    incr pins_annotated [llength $pins]
    set density [expr {[dict get $counts TC] / ($duration * $unit / 1e-12)}]
    set duty [expr {double([dict get $counts T1]) / $duration}]
    set_power_activity -pins $pins -density $density -duty $duty
  }
}
close $handle

if {$nets_read == 0} {
  utl::error FLW 1285 "ir_timed: $saif has no nets under scope '$scope'."
}
set pins_total 0
dict for {name net} $net_by_name {
  incr pins_total [llength [get_pins -quiet -of_objects $net]]
}
set annotated [expr {100.0 * $pins_annotated / max(1, $pins_total)}]
if {$annotated < $min_annotated} {
  utl::error FLW 1286 [format "ir_timed: %s annotates %.1f%% of the %d pins, under %.1f%%." \
    $saif $annotated $pins_total $min_annotated]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total_mw [expr {1000.0 * [lindex $design 3]}]
set macro_lib_mw [expr {1000.0 * [lindex $design 19]}]
set pad_mw [expr {1000.0 * [lindex $design 23]}]
set cell_mw [expr {$total_mw - $macro_lib_mw - $pad_mw}]

set added_mw 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![info exists macro_mw($name)]} {
    utl::error FLW 1283 "ir_timed: $limits_file gives no macro_mw.$name."
  }
  set sta_inst [get_cells [string map {\\ {}} [$inst getName]]]
  set own_w [lindex [sta::instance_power $sta_inst $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own_w + $macro_mw($name) / 1000.0}]
  set added_mw [expr {$added_mw + $macro_mw($name)}]
  lappend macros [list [string map {\\ {}} [$inst getName]] [$inst getBBox]]
}
set full_mw [expr {$total_mw + $added_mw}]

# ------------------------------------------------------------------------------
# Drop of each net
# ------------------------------------------------------------------------------

proc distance_to_box {x y box dbu} {
  set dx [expr {max([$box xMin] / double($dbu) - $x, 0.0, $x - [$box xMax] / double($dbu))}]
  set dy [expr {max([$box yMin] / double($dbu) - $y, 0.0, $y - [$box yMax] / double($dbu))}]
  return [expr {hypot($dx, $dy)}]
}

array set result {}
foreach net $nets {
  set net_volts [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
  set_pdnsim_net_voltage -net $net -voltage $net_volts
  set vsrc [open $out_dir/$net.vsrc w]
  foreach feed $feeds($net) {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" [lindex $feed 1] [lindex $feed 2] $source_size $net_volts]
  }
  close $vsrc

  set voltage_file $out_dir/$net.voltage.csv
  file delete $voltage_file
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltage_file
  }
  set handle [open $out_dir/$net.log w]
  puts -nonewline $handle $text
  close $handle
  puts -nonewline $text
  if {![regexp {IR report} $text] || ![file isfile $voltage_file]} {
    utl::error FLW 1287 "ir_timed: the analysis of $net wrote no report or no voltage file."
  }

  # Worst pin of the voltage file
  set handle [open $voltage_file]
  gets $handle header
  set worst_mv -1.0
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    if {![string is double -strict $volts] || ![string is double -strict $x]} {
      utl::error FLW 1288 "ir_timed: $voltage_file line '$line' is not read."
    }
    incr pins
    set drop_mv [expr {1000.0 * abs($net_volts - $volts)}]
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst [list $inst_name $x $y]
    }
  }
  close $handle
  if {$pins == 0} {
    utl::error FLW 1288 "ir_timed: $voltage_file holds no pin."
  }
  lassign $worst inst_name x y

  set feed_um 1e9
  foreach feed $feeds($net) {
    set feed_um [expr {min($feed_um, hypot([lindex $feed 1] - $x, [lindex $feed 2] - $y))}]
  }
  set macro_name ""
  set macro_um 1e9
  foreach macro $macros {
    set distance [distance_to_box $x $y [lindex $macro 1] $dbu]
    if {$distance < $macro_um} {
      set macro_um $distance
      set macro_name [lindex $macro 0]
    }
  }
  set inst [$block findInst $inst_name]
  set cell [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
  set result($net) [list $worst_mv $x $y $inst_name $cell $feed_um $macro_name $macro_um $pins]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set corner_mv [expr {1000.0 * $corner_volts}]
set lines {}
lappend lines "database            $database"
lappend lines "activity            $saif"
lappend lines "constraints         $sdc"
lappend lines "sources             $sources_file"
lappend lines [format "pins annotated      %.2f%% of %d" $annotated $pins_total]
lappend lines [format "power, cells        %.3f mW" $cell_mw]
lappend lines [format "power, macros       %.3f mW views + %.3f mW added" $macro_lib_mw $added_mw]
lappend lines [format "power, full load    %.3f mW at %.2f V, typical corner" $full_mw $supply_volts]
lappend lines ""
lappend lines [format "%-4s %8s %7s %9s %7s  %-26s %s" Net "full mV" "% 0.63" \
  "x$load_scale mV" "% 0.63" "worst pin (um)" "instance, nearest macro, nearest feed"]
foreach net $nets {
  lassign $result($net) worst_mv x y inst_name cell feed_um macro_name macro_um pins
  set scaled_mv [expr {$worst_mv * $load_scale}]
  lappend lines [format "%-4s %8.2f %6.2f%% %9.2f %6.2f%%  (%8.3f, %8.3f)  %s (%s), %s %.1f um, feed %.1f um" \
    $net $worst_mv [expr {100.0 * $worst_mv / $corner_mv}] $scaled_mv [expr {100.0 * $scaled_mv / $corner_mv}] \
    $x $y $inst_name $cell $macro_name $macro_um $feed_um]
}
set handle [open $out_dir/summary.txt w]
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle
