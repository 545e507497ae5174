# ==============================================================================
# pdn.tcl                       power grid from rails to the bump straps
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------------------

# Bumps stand on a 50 um grid from (25, 25) in the die. One VDD and VSS pair
# of M8 and M9 straps is centred under every bump row and column, and further
# pairs fill the 10 um pitch between them. Offsets count to the centre line of
# the first strap.
set top_width   1.6
set top_spacing 1.0
set top_pitch   10.0
set top_pair    [expr {2 * $top_width + $top_spacing}]
set top_start   [expr {fmod(25.0 - $top_pair / 2 + $top_width / 2, $top_pitch)}]
set m9_offset   [expr {fmod($top_start - $core_x0 + $top_pitch, $top_pitch)}]
set m8_offset   [expr {fmod($top_start - $core_y0 + $top_pitch, $top_pitch)}]

# The bump column at x = 225 um stands over the east edge, and the VDD strap
# of its pair would fall outside the core. One more VDD strap on M9 is placed
# midway between that pair's VSS strap and the last full pair, so that the VDD
# pads of the column land on their own net inside the die. pdngen silently
# drops a strap of a second pattern that leaves 2 um (twice the spacing) or
# less to another strap, so only the midpoint, 2.1 um from both, serves here.
set die_x1      [expr {double([[$block getDieArea] xMax]) / $dbu}]
set east_bump   [expr {25.0 + 50.0 * floor(($die_x1 - 25.0) / 50.0)}]
set east_vss    [expr {$east_bump - $top_pair / 2 + $top_width / 2}]
set east_vdd    [expr {$east_vss - ($top_pitch - $top_width - $top_spacing) / 2}]

# M7 straps stay in the free tracks between the reserved strips. A free zone
# is centred on every period boundary of the reservation.
set m7          [[[ord::get_db] getTech] findLayer M7]
set track_x     [[$block findTrackGrid $m7] getGridX]
set period      $::env(M7_RESERVE_PERIOD)
set m7_width    0.544
set m7_spacing  0.4
set m7_pair     [expr {2 * $m7_width + $m7_spacing}]
set m7_zone     [expr {double([lindex $track_x $period] + [lindex $track_x [expr {$period - 1}]]) / 2 / $dbu}]
set m7_pitch    [expr {4 * $period * double([lindex $track_x 1] - [lindex $track_x 0]) / $dbu}]
set m7_offset   [expr {$m7_zone - $m7_pair / 2 + $m7_width / 2 - $core_x0}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.6 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $m9_offset
# Only where the east column's pair crosses the core edge (the landscape
# outline); in the portrait outline the last column stands inside the core.
set core_x1     [expr {double([$core xMax]) / $dbu}]
if {$east_bump + $top_pair / 2 > $core_x1} {
  add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -nets VDD \
    -number_of_straps 1 -offset [expr {$east_vdd - $core_x0}]
}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the PDK, so those connects get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Straps beside the macro clock taps
# ------------------------------------------------------------------------------

# Rows beside a macro's clock pin edge end in its keep-out, where the last M5
# strap of a net may stand up to one pitch back. The clock tap buffer at the
# row end is then fed from one side over up to 4.3 um of M2 rail. With
# PDN_TAP_STRAPS set, each net without a strap in the last 1.5 um of those rows
# gets one there, kept 0.6 um clear of every other M5 strap.
if {[info exists ::env(PDN_TAP_STRAPS)] && $::env(PDN_TAP_STRAPS)} {
  set m5_pitch  4.32
  set m5_first  [dict create VSS [expr {$core_x0 + 1.0}] VDD [expr {$core_x0 + 1.72}]]
  set m5_clear  [expr {0.12 + 0.6}]
  set added     {}

  # The dictionaries' taps stand above them, clear of the row ends.
  set tap_masters {fakeregfile_64x64}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tap_masters} {
      continue
    }
    set box    [$inst getBBox]
    set halo   [$inst getHalo]
    set left   [expr {[$box xMin] / double($dbu)}]
    set right  [expr {[$box xMax] / double($dbu)}]
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend clocks [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      }
    }
    if {[llength $clocks] == 0} {
      continue
    }
    set west [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks] < ($left + $right) / 2}]
    set inward [expr {$west ? -1 : 1}]
    set edge [expr {$west ? $left - ($halo eq "NULL" ? 0 : [$halo xMin] / double($dbu)) \
                          : $right + ($halo eq "NULL" ? 0 : [$halo xMax] / double($dbu))}]

    # Every M5 strap centre near the edge, of both nets
    set taken [lmap strap $added {lindex $strap 1}]
    dict for {net first} $m5_first {
      for {set k [expr {int(($edge - $first) / $m5_pitch) - 2}]} {$k <= int(($edge - $first) / $m5_pitch) + 2} {incr k} {
        lappend taken [expr {$first + $k * $m5_pitch}]
      }
    }

    dict for {net first} $m5_first {
      set nearest [expr {$first + $m5_pitch * ($inward > 0 ? ceil(($edge + 0.09 - $first) / $m5_pitch) \
                                                             : floor(($edge - 0.09 - $first) / $m5_pitch))}]
      foreach strap $added {
        set x [lindex $strap 1]
        if {[lindex $strap 0] eq $net && $inward * ($x - $edge) > 0 && $inward * ($x - $nearest) < 0} {
          set nearest $x
        }
      }
      if {abs($nearest - $edge) <= 1.5} {
        continue
      }
      for {set inset 0.3} {$inset <= 2.0} {set inset [expr {$inset + 0.054}]} {
        set x [expr {$edge + $inward * $inset}]
        if {[tcl::mathfunc::min {*}[lmap other $taken {expr {abs($other - $x)}}]] >= $m5_clear} {
          add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch -nets $net \
            -number_of_straps 1 -offset [expr {$x - $core_x0}]
          lappend added [list $net $x]
          lappend taken $x
          puts [format "PDN tap strap: %s M5 at x = %.3f um beside %s" $net $x [$inst getName]]
          break
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Supply pins of both macros are horizontal M4 bars over the whole width. The
# grid takes a narrower margin than the keep-out, so that the core straps still
# reach the rails of the rows above and below each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeram_256x128} -grid_over_boundary -halo 0.5
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
