# ==============================================================================
# floorplan_bad_def_tall.sed    placed portrait DEF with floorplan faults
# ==============================================================================

# Lane 0 encoder and decoder macros trade places, so the columns are out of
# order and lane 1 no longer mirrors lane 0
s/u_lane0\.u_enc_\(hist\.u_bank_lo\|hist\.u_bank_hi\|dict\.u_ram\) /u_lane0.traded_\1 /g
s/u_lane0\.u_dec_\(hist\.u_bank_lo\|hist\.u_bank_hi\|dict\.u_ram\) /u_lane0.u_enc_\1 /g
s/u_lane0\.traded_/u_lane0.u_dec_/g

# The lane 1 decoder dictionary moved down to the core's south edge
/^ *- u_lane1\.u_dec_dict\.u_ram fakeram_256x128 /s/( \([0-9]*\) [0-9]* )/( \1 2160 )/

# The lane 1 decoder upper history bank turned by 90 degrees
/^ *- u_lane1\.u_dec_hist\.u_bank_hi fakeregfile_64x64 /s/ ) [A-Z]* + HALO/ ) W + HALO/

# The lane 1 encoder upper history bank moved off its stack's back edge
/^ *- u_lane1\.u_enc_hist\.u_bank_hi fakeregfile_64x64 /s/( [0-9]* \([0-9]*\) )/( 120000 \1 )/

# Clock moved to the south edge
/^ *- clk + NET clk /,/;$/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 42 ) N/

# A scan input beside the west macro stack
/^ *- scan_in\[8\] + NET /,/;$/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 100000 ) N/

# A lane 1 decoder pixel pin in the encoder's column
/^ *- pix_dec1_underrun + NET /,/;$/s/FIXED ( [0-9]* \([0-9]*\) ) N/FIXED ( 130000 \1 ) N/

# The die 0.4 um wider on the east side
/^DIEAREA /s/( \([0-9]*\) \([0-9]*\) ) ( \([0-9]*\) \([0-9]*\) )/( \1 \2 ) ( 143824 \4 )/
