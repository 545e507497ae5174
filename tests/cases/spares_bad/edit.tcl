# ==============================================================================
# edit.tcl                      routed base with one false spare
# ==============================================================================

read_db $::env(SPARES_BAD_DATABASE)
set block [ord::get_db_block]

# Edit by SPARES_BAD_EDIT
#   rename   a live HB1xp67 hold pad takes a spare's name
#   connect  a spare inverter's output joins a live net
set edit $::env(SPARES_BAD_EDIT)
if {$edit eq "rename"} {
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[[$inst getMaster] getName] eq "HB1xp67_ASAP7_75t_R" && [string match hold* [$inst getName]]
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      puts "spares_bad: [$inst getName] renamed spare_lane0_enc_00_delay_1"
      $inst rename spare_lane0_enc_00_delay_1
      break
    }
  }
} elseif {$edit eq "connect"} {
  set spare [$block findInst spare_lane0_enc_00_inv_0]
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[[$inst getMaster] getName] eq "HB1xp67_ASAP7_75t_R" && [string match hold* [$inst getName]]} {
      set live [$output getNet]
      break
    }
  }
  puts "spares_bad: [$spare getName]/Y joined [$live getName]"
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect $live
} else {
  error "spares_bad: SPARES_BAD_EDIT must be rename or connect"
}

write_db $::env(SPARES_BAD_OUT)
exit
