#!/bin/bash
# Builds and checks the protocol models; `run.sh quick` skips the fault runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

# check NAME MODEL EXPECT [CONST: value]...
# EXPECT is "pass", or the text of the error that the run must report
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%:*}
    grep -q "^  $constant: " "$source" || { echo "$name: no constant $constant"; exit 1; }
    sed -i "s/^  $constant: [a-z0-9]*;/  $setting;/" "$source"
  done

  # The check runs under ||, where set -e does not act, so a build that fails
  # must end it here rather than leave an older binary to run
  rm -f "$out/$name.c" "$out/$name" "$out/$name.log"
  rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$source" ||
    { echo "FAIL $name: rumur could not translate the model"; return 1; }
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread ||
    { echo "FAIL $name: the checker did not compile"; return 1; }

  local start=$SECONDS status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over five minutes"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "pass $name: $states, ${seconds} s"
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|Assertion|error' "$out/$name.log" | sed 's/^[[:space:]]*//')"
      echo "     trace in $out/$name.log"
      return 1
    fi
  else
    if grep -q "$expect" "$out/$name.log"; then
      echo "pass $name: found \"$expect\" after $states, ${seconds} s"
    else
      echo "FAIL $name: expected \"$expect\", see $out/$name.log"
      return 1
    fi
  fi
}

failed=0

# Design rules
check messages messages.m pass || failed=1
check pipeline_replicas pipeline.m pass || failed=1
check pipeline_lists pipeline.m pass "WRITES: 2" "REPLICAS: 1" "LATE_ACKS: false" || failed=1

# Each counterexample must still be found when its rule is taken out
if [ "${1:-}" != quick ]; then
  check messages_idle_first messages.m "pass end for a write that has completed" "PASS_BEFORE_IDLE: false" || failed=1
  check messages_expiry_after_unlink messages.m "expiry for a write that has completed" "UNLINK_CANCELS_EXPIRY: false" || failed=1
  check messages_done_armed messages.m "stream chases past the last segment" "DONE_NEVER_ARMED: false" || failed=1
  check messages_redirect_keeps_progress messages.m "acknowledged segments are held by the replica's current node" "REDIRECT_KEEPS_ACKED: true" || failed=1
  check messages_complete_while_busy messages.m "a free slot holds nothing" "COMPLETE_WHILE_BUSY: true" || failed=1
  check messages_no_generation messages.m "acknowledged segments are held by the replica's current node" "GENERATION_CHECK: false" || failed=1
  check messages_spare_own_node messages.m "two live replicas of one write never share a node" "SPARE_SKIPS_SIBLINGS: false" || failed=1
  check messages_searches_at_once messages.m "two live replicas of one write never share a node" "ONE_SEARCH_AT_A_TIME: false" || failed=1
  check pipeline_no_forwarding pipeline.m "write table update lost" "NO_FORWARDING: true" || failed=1
  check pipeline_idle_early pipeline.m "pass end for a free write slot" "IDLE_IN_ORDER: false" || failed=1
  check pipeline_pass_ahead pipeline.m "pass end for a free write slot" "PASS_BEHIND_CHECK: false" || failed=1
  check pipeline_same_slot pipeline.m "write table update lost" "SAME_SLOT_SPACING: false" || failed=1
  check pipeline_forward_any_slot pipeline.m "replica entry update lost" "WRITES: 2" "REPLICAS: 1" "LATE_ACKS: false" "FORWARD_BY_SLOT: false" || failed=1
  check pipeline_ack_without_generation pipeline.m "late ack of an earlier write taken" "ACK_READS_WRITE_TABLE: false" || failed=1
fi

exit $failed
