# ==============================================================================
# lef_m7_open.awk               hand-off LEF without M7 obstructions
# ==============================================================================

# The M7 obstructions are dropped, which leaves the block's own M7 wires and
# straps open to the chip top's router.

$1 == "OBS" {
  obstructions = 1
}

obstructions && $1 == "LAYER" {
  layer = $2
  if (layer == "M7") {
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
    print "lef_m7_open.awk: no M7 obstructions found" > "/dev/stderr"
    exit 1
  }
}
