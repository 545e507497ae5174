# ==============================================================================
# lib_pin_dropped.awk           timing view without lnk_enc1_tready
# ==============================================================================

# The whole pin group is left out, as if the port had been lost between the
# netlist and the view.

!skipping && /^ *pin\("lnk_enc1_tready"\) *\{/ {
  skipping = 1
  depth = 0
  found = 1
}

skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    skipping = 0
  }
  next
}

{
  print
}

END {
  if (!found) {
    print "lib_pin_dropped.awk: no pin lnk_enc1_tready found" > "/dev/stderr"
    exit 1
  }
}
