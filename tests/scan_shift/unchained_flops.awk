# Flops and latches of a netlist that no chain of the chain file holds
#
# Arguments: the chain file, then the netlist

FNR == NR {
  if ($1 ~ /^[0-9]+$/ && $3 !~ /^scan_out/) {
    chained[$3] = 1
  }
  next
}

$1 ~ /^(SDF|DFF|ASYNC_DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$/ {
  name = $2
  sub(/^\\/, "", name)
  flops++
  if (!(name in chained)) {
    outside++
    if (outside <= 20) {
      printf "flop outside the chains: %s (%s)\n", name, $1
    }
  }
}

END {
  printf "flops in the netlist: %d, outside the chains: %d\n", flops, outside
  exit (flops == 0 || outside > 0)
}
