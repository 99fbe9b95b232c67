# Broken copy of a timing model: every clock-to-output delay of egr0_valid is 10 ps
# longer.

function shifted(line,   result) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?/)) {
    result = result substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 10)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}

/^ *pin\(/ {
  in_pin = ($0 ~ /pin\("egr0_valid"\)/)
}

in_pin && /cell_(rise|fall)\(/ {
  in_delay = 1
}

in_delay && /"/ {
  print shifted($0)
  next
}

in_delay && /}/ {
  in_delay = 0
}

{
  print
}
