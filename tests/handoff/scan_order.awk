# Scan order file against the chains of a Verilog netlist
#
# Arguments: the scan order file, then the netlist

function fault(text) {
  faults++
  if (faults <= 10) {
    print "FAIL scan_order: " text
  }
}

function net_name(text) {
  sub(/^\\/, "", text)
  sub(/ +$/, "", text)
  return text
}

# Order file
FNR == NR {
  if ($1 == "#" && $2 == "chain" && $3 ~ /^[0-9]+$/) {
    header_length[$3] = $7
    header_output[$3] = $5
    next
  }
  if ($1 ~ /^[0-9]+$/) {
    chain = $1
    if (!(chain in length_of)) {
      chains++
      chain_list[chains] = chain
      length_of[chain] = 0
    }
    entry[chain, $2] = $3
    polarity[chain, $2] = $4
    if ($3 ~ /^scan_out\[/) {
      output_of[chain] = $3
      output_position[chain] = $2
    } else {
      length_of[chain]++
      listed[$3]++
    }
  }
  next
}

# Netlist: one pin connection a line. Each chain is later followed from its scan_in port
# and must meet the file's flops in the file's order and polarity.
$1 ~ /_ASAP7_75t_(R|L|SL)$/ && NF >= 2 {
  cell = $1
  instance = net_name($2)
  kind = ""
  if (cell ~ /^SDF[HL]/) {
    kind = "flop"
    scan_flops++
    if (!(instance in listed)) {
      fault("scan flop " instance " is in no chain")
    } else if (listed[instance] > 1) {
      fault("scan flop " instance " is in " listed[instance] " chains")
    }
    present[instance] = 1
  } else if (cell ~ /^(BUF|HB)/) {
    kind = "buffer"
  } else if (cell ~ /^(CK)?INV/) {
    kind = "inverter"
  } else if (cell ~ /^AND2/) {
    kind = "gate"
  }
}

kind != "" && match($0, /\.[A-Za-z0-9_]+\(/) {
  pin = substr($0, RSTART + 1, RLENGTH - 2)
  rest = substr($0, RSTART + RLENGTH)
  net = net_name(substr(rest, 1, index(rest, ")") - 1))
  if (kind == "flop" && pin == "SI") {
    si_loads[net] = si_loads[net] " " instance
  } else if (kind == "flop" && pin == "QN") {
    output_net[instance] = net
  } else if (pin == "A" || pin == "B") {
    input_net[instance] = input_net[instance] " " net
  } else if (pin == "Y") {
    cell_kind[instance] = kind
    driven[instance] = net
  }
}

/\);$/ {
  kind = ""
}

# Successors of a net: SI pins through buffers and inverters, and scan_out ports
# through those and the test_mode gates. They land in found_name, found_polarity.
function successors(start, start_polarity,   count, head, tail, net, inverted, gated, pieces, i, n, cell) {
  count = 0
  head = 1
  tail = 1
  queue_net[1] = start
  queue_polarity[1] = start_polarity
  queue_gated[1] = 0
  while (head <= tail) {
    net = queue_net[head]
    inverted = queue_polarity[head]
    gated = queue_gated[head]
    head++
    if (net ~ /^scan_out\[/) {
      found_name[++count] = net
      found_polarity[count] = inverted
    }
    if (!gated && (net in si_loads)) {
      n = split(si_loads[net], pieces, " ")
      for (i = 1; i <= n; i++) {
        found_name[++count] = pieces[i]
        found_polarity[count] = inverted
      }
    }
    if (net in loads) {
      n = split(loads[net], pieces, " ")
      for (i = 1; i <= n; i++) {
        cell = pieces[i]
        tail++
        queue_net[tail] = driven[cell]
        queue_polarity[tail] = (cell_kind[cell] == "inverter") ? 1 - inverted : inverted
        queue_gated[tail] = gated || cell_kind[cell] == "gate"
      }
    }
  }
  return count
}

END {
  if (chains == 0 || scan_flops == 0) {
    print "FAIL scan_order: no chains in the order file or no scan flops in the netlist"
    print "scan_order: FAIL"
    exit 1
  }
  for (cell in input_net) {
    if (cell in driven) {
      n = split(input_net[cell], pieces, " ")
      for (i = 1; i <= n; i++) {
        loads[pieces[i]] = loads[pieces[i]] " " cell
      }
    }
  }
  for (name in listed) {
    if (!(name in present)) {
      fault("flop " name " of the order file is not a scan flop of the netlist")
    }
  }

  for (c = 1; c <= chains; c++) {
    chain = chain_list[c]
    net = "scan_in[" chain "]"
    inverted = 0
    for (position = 0; position <= output_position[chain]; position++) {
      count = successors(net, inverted)
      if (count != 1) {
        fault("chain " chain " at position " position ": the netlist reaches " count " scan pins or ports")
        break
      }
      if (found_name[1] != entry[chain, position] || found_polarity[1] != polarity[chain, position]) {
        fault("chain " chain " at position " position ": the file has " entry[chain, position] " (" polarity[chain, position] \
          "), the netlist " found_name[1] " (" found_polarity[1] ")")
        break
      }
      if (found_name[1] ~ /^scan_out\[/) {
        break
      }
      net = output_net[found_name[1]]
      inverted = 1 - found_polarity[1]
    }
    if (header_length[chain] != length_of[chain] || header_output[chain] != output_of[chain]) {
      fault("chain " chain ": the header gives " header_length[chain] " flops to " header_output[chain] \
        ", the rows " length_of[chain] " to " output_of[chain])
    }
    total += length_of[chain]
  }

  if (faults) {
    print "scan_order: FAIL (" faults " faults)"
    exit 1
  }
  printf "PASS scan_order: %d chains, %d scan flops, each in exactly one chain, in the order and polarity of the SI pins\n", \
    chains, total
  print "scan_order: PASS"
}
