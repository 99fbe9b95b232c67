# Broken copy of a SPEF file: its capacitance unit is doubled, so every capacitance is
# read at twice its value.

$1 == "*C_UNIT" && !done {
  $2 = 2 * $2
  done = 1
}

{
  print
}
