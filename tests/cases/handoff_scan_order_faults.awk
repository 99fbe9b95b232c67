# Broken copy of a scan order file: flops 10 and 11 of chain 2 trade places, and
# flop 5 of chain 6 is left out.

$1 == 2 && $2 == 10 {
  held = $3
  getline
  print $1, $2 - 1, $3, $4 == 0 ? 1 : 0
  print $1, $2, held, $4
  next
}

$1 == 6 && $2 == 5 {
  next
}

{
  print
}
