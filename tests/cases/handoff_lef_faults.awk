# Broken copy of the rtm abstract: the pin desc_valid moves from the west edge to the
# east edge, and an M7 obstruction strip across the whole block closes every band.

$1 == "SIZE" {
  width = $2
}

$1 == "PIN" && $2 == "desc_valid" {
  moving = 1
}

moving && $1 == "RECT" {
  pin_width = $4 - $2
  printf "        RECT  %s %s %s %s ;\n", width - pin_width, $3, width, $5
  moving = 0
  next
}

{
  print
}

$1 == "OBS" {
  print "    LAYER M7 ;"
  printf "     RECT  0 150 %s 150.5 ;\n", width
}
