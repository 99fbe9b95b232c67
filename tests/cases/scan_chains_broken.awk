# Broken copy of a chain file: chain 3 loses its last flop, the scan_out line of
# chain 20 has the wrong polarity, and flop 10 of chain 1 has the wrong polarity.
# A polarity error is caught whatever the shifted data, where a swap of two flops
# is seen only when they happen to hold different bits.

/^#/ {
  print
  next
}

$1 == 3 && $3 ~ /^scan_out/ {
  held = ""
  print $1, $2 - 1, $3, ($2 - 1) % 2
  next
}

$1 == 3 {
  if (held != "") {
    print held
  }
  held = $0
  next
}

$1 == 20 && $3 ~ /^scan_out/ {
  print $1, $2, $3, 1 - $4
  next
}

$1 == 1 && $2 == 10 {
  print $1, $2, $3, 1 - $4
  next
}

{
  print
}
