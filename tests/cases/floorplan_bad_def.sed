# ==============================================================================
# floorplan_bad_def.sed         placed DEF with floorplan and chain faults
# ==============================================================================

# The lane 0 encoder dictionary turned by 90 degrees
/^ *- u_lane0\.u_enc_dict\.u_ram fakeram_256x128 /s/ ) [A-Z]* + HALO/ ) W + HALO/

# Every third M7 reservation strip removed
/^ *- LAYER M7 RECT/{
  n
  n
  /^ *- LAYER M7 RECT/d
}

# Clock moved to the south edge
/^ *- clk + NET clk /,/;$/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 42 ) N/

# One scan input cut off its chain
0,/ SI )/s/( [^ ]* SI ) //

# One spare flop's scan enable off its tie cell
0,/( spare_[a-z0-9_]*_sdfh_0 SE )/s/( spare_[a-z0-9_]*_sdfh_0 SE ) //
