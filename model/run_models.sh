#!/bin/sh
# Murphi model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
work=$root/build/model
limit=${MODEL_TIME_LIMIT:-300}
threads=4

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

passed=0
failed=0

# Run one model. With a switch, the switch is set true and the run must end
# on a counterexample whose message contains the expected text.
check() {
  model=$1
  switch=$2
  expect=$3
  shift 3
  name=$model${switch:+_$switch}
  source=$work/$name.m
  log=$work/$name.log

  # Make the source
  if [ -n "$switch" ]; then
    sed "s/^\(  $switch:\) false;/\1 true;/" "$models/$model.m" > "$source"
    if ! grep -q "^  $switch: true;" "$source"; then
      echo "FAIL  $name: no switch $switch in $model.m"
      failed=$((failed + 1))
      return
    fi
  else
    cp "$models/$model.m" "$source"
  fi

  # Generate and compile the verifier. A counterexample run uses one thread,
  # so that its breadth-first trace is the shortest and the same every time.
  printf '%-6s%s ...\n' "" "$name"
  count=$threads
  if [ -n "$switch" ]; then
    count=1
  fi
  if ! rumur --threads $count "$@" --output "$work/$name.c" "$source" \
       > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur rejected the model, see $work/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" \
       > "$work/$name.gcc.log" 2>&1; then
    echo "FAIL  $name: gcc failed, see $work/$name.gcc.log"
    failed=$((failed + 1))
    return
  fi

  # Run it under the time limit
  start=$(date +%s)
  timeout $limit "$work/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
  message=$(grep -A 2 'error trace for the error' "$log" \
    | sed -n '3{s/^[[:space:]]*//;s/^Assertion failed: [^ ]*: /assertion failed: /;p}')
  if [ -z "$message" ]; then
    message=$(grep -o 'liveness property .* violated' "$log" | head -n 1)
  fi

  if [ $status -eq 124 ]; then
    explored=$(grep -Eo '[0-9]+ states explored' "$log" | tail -n 1)
    echo "FAIL  $name: time-out after $limit s, ${explored:-no states} so far"
    failed=$((failed + 1))
  elif [ -z "$states" ]; then
    echo "FAIL  $name: no state count in $log (exit $status)"
    failed=$((failed + 1))
  elif [ -z "$switch" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS  $name: $states in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: $message ($states, $seconds s, trace in $log)"
      failed=$((failed + 1))
    fi
  else
    steps=$(grep -c '^Rule ' "$log")
    if [ $status -ne 0 ] && printf '%s\n' "$message" | grep -qF "$expect"; then
      echo "PASS  $name: counterexample in $steps steps, $message ($seconds s, trace in $log)"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: expected a counterexample with '$expect'," \
        "got '${message:-none}' (exit $status)"
      failed=$((failed + 1))
    fi
  fi
}

# Messages between the receive engine, the host and the block
check messages "" ""
check messages FAULT_HOLD_AT_INGRESS "deadlock"
check messages FAULT_CREDIT_ON_WAIT "R2T credits are conserved"
check messages FAULT_DISABLE_KEEPS_WAITING "every open R2T is held in exactly one place"
check messages FAULT_DOORBELL_ACROSS_REUSE "the SQ tail counts every posted capsule"
check messages FAULT_FULL_SQ "the SQ tail counts every posted capsule"

# Context pipeline. The clock rule always fires, so progress is checked by
# the bounded waits instead of deadlock detection.
clock="--deadlock-detection off"
check pipeline "" "" $clock
check pipeline FAULT_NO_FIRST_ISSUE_RULE "macro read and written in one cycle" $clock
check pipeline FAULT_NO_SECOND_ISSUE_RULE "read misses a newer write of the record" $clock
check pipeline FAULT_BUILDS_FIRST "event waits too long for P0" $clock
check pipeline FAULT_QUEUE_STATE_LAST_WRITER "queue-depth credit is conserved" $clock
check pipeline FAULT_CONFIG_ON_READ_DATA "read misses a newer write of the record" $clock

# Known finding: beside a streaming QP an event can wait two cycles for P0
check pipeline CHECK_STREAM_LATENCY "event waits too long for P0" $clock

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
