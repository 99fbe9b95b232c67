# One gate changed: the gate in front of the data pin of the AHB slave's
# HREADYOUT flop takes the dual function (AND and OR, AOI and OAI swapped).
# Buffers and inverters on the way are passed. Reads the netlist twice.

function twin(cell) {
  if (cell ~ /^AOI/) return "OAI" substr(cell, 4)
  if (cell ~ /^OAI/) return "AOI" substr(cell, 4)
  if (cell ~ /^AO/) return "OA" substr(cell, 3)
  if (cell ~ /^OA/) return "AO" substr(cell, 3)
  if (cell ~ /^NAND/) return "NOR" substr(cell, 5)
  if (cell ~ /^NOR/) return "NAND" substr(cell, 4)
  if (cell ~ /^AND/) return "OR" substr(cell, 4)
  if (cell ~ /^OR/) return "AND" substr(cell, 3)
  return ""
}

# First pass: the driver of every net, and the flop's data net
FNR == NR {
  if ($0 ~ /^ +[A-Za-z0-9_]+ [^ ]+ +\(/) {
    cell = $1
    name = $2
  }
  if (cell == "") {
    next
  }
  line = $0
  while (match(line, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    split(substr(line, RSTART + 1, RLENGTH - 2), pin, "(")
    line = substr(line, RSTART + RLENGTH)
    if (pin[1] == "Y") {
      driver[pin[2]] = name
      driver_cell[name] = cell
    } else if (pin[1] == "A") {
      first_input[name] = pin[2]
    } else if (pin[1] == "D" && name ~ /u_ahb\.hreadyout/) {
      data_net = pin[2]
    }
  }
  if ($0 ~ /;$/) {
    cell = ""
  }
  next
}

# The first gate back from the data pin that has a dual
FNR == 1 {
  if (data_net == "") {
    print "no HREADYOUT flop found" > "/dev/stderr"
    exit 1
  }
  target = driver[data_net]
  while (target != "" && driver_cell[target] ~ /^(BUF|INV|HB)/) {
    target = driver[first_input[target]]
  }
  new_cell = twin(driver_cell[target])
  if (target == "" || new_cell == "") {
    print "no gate with a dual in front of " data_net > "/dev/stderr"
    exit 1
  }
  print "changed " target " from " driver_cell[target] " to " new_cell > "/dev/stderr"
}

$1 == driver_cell[target] && $2 == target {
  sub(driver_cell[target], new_cell)
}

{
  print
}
