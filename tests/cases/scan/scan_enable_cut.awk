# ==============================================================================
# scan_enable_cut.awk           scan flop with its scan enable tied low
# ==============================================================================

# The first scan flop of the netlist is cut from scan_en, which breaks its
# chain in shift mode while the chain's wiring stays intact. Spare flops are
# in no chain and are passed over.

/^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ / && !/ spare_/ && !done {
  flop = 1
}

flop && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  flop = 0
  done = 1
}

{
  print
}

END {
  if (!done) {
    print "scan_enable_cut.awk: no scan flop found" > "/dev/stderr"
    exit 1
  }
}
