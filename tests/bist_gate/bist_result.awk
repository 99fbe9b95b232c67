# Verdict on one BIST run of the testbench
#
# Variables: run (name in the report), expected (fail mask in hex, 12 digits),
# limit (most BIST cycles, 0 for none), instance (the macro instance that the
# models must fault, empty for none)

function failing_bits(mask,    digits, bits, i, value, b) {
  digits = "0123456789abcdef"
  bits = ""
  for (i = 1; i <= length(mask); i++) {
    value = index(digits, substr(mask, i, 1)) - 1
    if (value < 0) {
      return "unknown"
    }
    for (b = 3; b >= 0; b--) {
      if (int(value / 2 ^ b) % 2) {
        bits = " " (4 * (length(mask) - i) + b) bits
      }
    }
  }
  return bits == "" ? "none" : substr(bits, 2)
}

BEGIN {
  results = 0
  registers = 0
  faults = 0
  wrong = 0
  cycles = ""
  verdict = ""
}

$1 == "BIST_RESULT" && $2 == "fail_mask" {
  results++
  masks = masks " " $3
  if (tolower($3) != tolower(expected)) {
    wrong++
  }
}

# The registers read as one 64-bit word, BIST_FAIL_HI first
$1 == "BIST_REGISTERS" && $2 == "fail_mask" {
  registers++
  register_masks = register_masks " " $3
  if (tolower($3) != "0000" tolower(expected)) {
    wrong++
  }
}

$1 == "SRAM_FAULT" {
  faults++
  if (instance == "" || (index($2 ".", "." instance ".") == 0)) {
    stray_paths = stray_paths " " $2
  }
}

$1 == "FIGURE" && $2 == "bist_cycles" {
  cycles = $3
}

/^BENCH (PASS|FAIL)$/ {
  verdict = $2
}

END {
  status = 0
  if (verdict != "PASS") {
    printf "%s: bench result %s\n", run, verdict == "" ? "missing" : verdict
    status = 1
  }
  if (results == 0) {
    printf "%s: no rising bist_done seen\n", run
    status = 1
  }
  if (registers == 0) {
    printf "%s: no read of the BIST_FAIL registers seen\n", run
    status = 1
  }
  if (instance != "" && faults != 1) {
    printf "%s: %d macro models faulted, expected exactly %s\n", run, faults, instance
    status = 1
  }
  if (stray_paths != "") {
    printf "%s: macro models faulted outside %s:%s\n", run, instance == "" ? "a run without a fault" : instance, stray_paths
    status = 1
  }
  split(substr(masks, 2), seen, " ")
  for (i = 1; i <= results; i++) {
    printf "%s: result %d, failing bits %s (expected %s)\n", run, i, failing_bits(tolower(seen[i])), failing_bits(tolower(expected))
  }
  split(substr(register_masks, 2), seen, " ")
  for (i = 1; i <= registers; i++) {
    printf "%s: register read %d, failing bits %s (expected %s)\n", run, i, failing_bits(tolower(seen[i])), failing_bits(tolower(expected))
  }
  if (wrong > 0) {
    status = 1
  }
  if (limit > 0) {
    if (cycles == "") {
      printf "%s: no bist_cycles figure\n", run
      status = 1
    } else {
      printf "%s: bist_cycles %d, limit %d\n", run, cycles, limit
      if (cycles + 0 > limit + 0) {
        status = 1
      }
    }
  }
  printf "%s: %s\n", run, status == 0 ? "PASS" : "FAIL"
  exit status
}
