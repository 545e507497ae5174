# ==============================================================================
# lib_short_table.awk           timing view with one table row cut short
# ==============================================================================

# The first row of the first two-dimensional table loses its last value, so
# the table no longer matches its template.

!done && /^ *values\(".*", *\\$/ {
  if (sub(/,[^,"]*", *\\$/, "\",\\")) {
    done = 1
  }
}

{
  print
}

END {
  if (!done) {
    print "lib_short_table.awk: no two-dimensional table found" > "/dev/stderr"
    exit 1
  }
}
