#!/bin/sh
# Verdict on bist_fault runs, one run per instance of a macro table, in table order
# Usage: check_runs.sh RUN_FOLDER TABLE NAME

folder=$1
table=$2
name=$3
here=$(dirname "$0")

grep -v '^#' "$table" | grep -v '^ *$' > "$folder/instances.txt"
total=$(wc -l < "$folder/instances.txt")
if [ "$total" -eq 0 ]; then
  echo "$name: no instance in $table"
  exit 1
fi

run=0
passed=0
failed=""
while read -r number path; do
  mask=$(printf '%012x' $((1 << number)))
  status=$(awk -v run="$run" '$1 == run { print $2 }' "$folder/status.txt")

  # The testbench's verdict, the pins, the registers and the faulted model, then the exit status
  awk -v run="macro $number" -v expected="$mask" -v limit=0 -v instance="$path" \
    -f "$here/bist_result.awk" "$folder/$run.log" > "$folder/$run.verdict" 2>&1
  verdict=$?
  if [ "$status" != 0 ]; then
    echo "macro $number: simulator status ${status:-missing}" >> "$folder/$run.verdict"
  fi

  if [ "$verdict" -eq 0 ] && [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "macro $number $path: PASS"
  else
    failed="$failed $number"
    echo "macro $number $path: FAIL"
    grep -v -E ": (PASS|FAIL)$" "$folder/$run.verdict"
  fi
  run=$((run + 1))
done < "$folder/instances.txt"

if [ -z "$failed" ]; then
  echo "$name: $passed of $total instances pass"
  exit 0
fi
echo "$name: $passed of $total instances pass, failing macros$failed"
exit 1
