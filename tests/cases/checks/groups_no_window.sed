# ==============================================================================
# groups_no_window.sed          netlist without the lane 0 encoder window
# ==============================================================================

# Window flops of the lane 0 encoder renamed, so no flop matches its group
s/^\( SDF[A-Za-z0-9_]* \\u_lane0\.u_enc\.u_match\.\)window\[/\1view[/
