# Copy of the BIST controller whose captured results of macros 4 and 9 are swapped
# (the link macros of slices 0 and 1). Exits 1 unless it swapped exactly one capture.

/^ *fail <= macro_fail;$/ {
  sub(/macro_fail;/, "{macro_fail[46:10], macro_fail[4], macro_fail[8:5], macro_fail[9], macro_fail[3:0]};")
  swapped++
}

{
  print
}

END {
  if (swapped != 1) {
    print "bist_fail_swapped.awk: found " swapped + 0 " captures of macro_fail, expected 1" > "/dev/stderr"
    exit 1
  }
}
