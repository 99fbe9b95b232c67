# Testbench task that reads every chain flop in place, from a chain file

BEGIN {
  print "task automatic check_flops();"
}

/^[0-9]/ && $3 !~ /^scan_out/ {
  printf "  check_flop(%d, %d, 1'b%d, dut.\\%s .QN);\n", $1, $2, $4, $3
}

END {
  print "endtask"
}
