# Broken copy of a chain file: chain 3 loses its last flop, the scan_out line of
# chain 20 has the wrong polarity, and flops 10 and 11 of chain 1 trade places.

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
  swapped = $3
  swapped_inverting = $4
  next
}

$1 == 1 && $2 == 11 {
  print $1, 10, $3, swapped_inverting
  print $1, 11, swapped, $4
  next
}

{
  print
}
