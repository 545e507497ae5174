# ==============================================================================
# lef_strips_closed.awk         hand-off LEF with all of M7 obstructed
# ==============================================================================

# The M7 obstructions become one rectangle over the whole block, as a stock
# abstract writes them, which closes the reserved strips to the chip top.

$1 == "SIZE" {
  width = $2
  height = $4
}

$1 == "OBS" {
  obstructions = 1
}

obstructions && $1 == "LAYER" {
  layer = $2
  if (layer == "M7") {
    print
    printf "     RECT  0 0 %s %s ;\n", width, height
    done = 1
    next
  }
}

obstructions && layer == "M7" && $1 == "RECT" {
  next
}

{
  print
}

END {
  if (!done) {
    print "lef_strips_closed.awk: no M7 obstructions found" > "/dev/stderr"
    exit 1
  }
}
