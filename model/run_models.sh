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

# Run one model. Each setting is a constant set in a copy, given as NAME
# (set true) or NAME=VALUE. With no expected text the run must find no error,
# otherwise it must end on a counterexample whose message contains the text.
check() {
  model=$1
  settings=$2
  expect=$3
  count=$4
  shift 4
  name=$model
  for setting in $settings; do
    name=${name}_$(printf '%s' "$setting" | tr '=' '_')
  done
  source=$work/$name.m
  log=$work/$name.log

  # Make the source
  cp "$models/$model.m" "$source"
  for setting in $settings; do
    key=${setting%%=*}
    value=true
    case $setting in *=*) value=${setting#*=} ;; esac
    sed -i "s/^\(  $key:\) [^;]*;/\1 $value;/" "$source"
    if ! grep -q "^  $key: $value;" "$source"; then
      echo "FAIL  $name: no constant $key in $model.m"
      failed=$((failed + 1))
      return
    fi
  done

  # Generate and compile the verifier
  printf '%-6s%s ...\n' "" "$name"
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
  elif [ -z "$expect" ]; then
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

# Messages between the receive engine, the host and the block. A
# counterexample run uses one thread, so that its breadth-first trace is the
# shortest and the same every time.
check messages "" "" $threads
check messages FAULT_HOLD_AT_INGRESS "deadlock" 1
check messages FAULT_CREDIT_ON_WAIT "R2T credits are conserved" 1
check messages FAULT_DISABLE_KEEPS_WAITING "every open R2T is held in exactly one place" 1
check messages FAULT_DOORBELL_ACROSS_REUSE "the SQ tail counts every posted capsule" 1
check messages FAULT_FULL_SQ "the SQ tail counts every posted capsule" 1

# Context pipeline. The clock rule always fires, so progress is checked by
# the bounded waits instead of deadlock detection.
clock="--deadlock-detection off"
check pipeline "" "" $threads $clock
check pipeline CHECK_STREAM_LATENCY "" $threads $clock
check pipeline FAULT_NO_FIRST_ISSUE_RULE "macro read and written in one cycle" 1 $clock
check pipeline FAULT_NO_SECOND_ISSUE_RULE "read misses a newer write of the record" 1 $clock
check pipeline FAULT_SAME_QP_RULE "uncontended event late on the trace" 1 $clock
check pipeline FAULT_WAITED_EVENT_FIRST "uncontended event late on the trace" 1 $clock
check pipeline "CHECK_STREAM_LATENCY FAULT_WAITED_EVENT_FIRST" "uncontended event late on the trace" 1 $clock
check pipeline FAULT_QUEUE_STATE_LAST_WRITER "queue-depth credit is conserved" 1 $clock
check pipeline FAULT_CONFIG_ON_READ_DATA "read misses a newer write of the record" 1 $clock

# The same-QP rule also lets a build's wait-queue index go stale. That trace
# lies deeper than the timing faults, so the waits are not checked and the
# run takes all threads.
check pipeline "FAULT_SAME_QP_RULE CHECK_WAITS=false" "build loads another QP's waiting R2T" $threads $clock

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
