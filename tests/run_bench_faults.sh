#!/bin/bash
# Directed runs against planted RTL faults

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: tests/run_bench_faults.sh BUILD_DIR [FAULT...]"
  exit 1
fi
build=$(realpath -m "$1")
shift

if [ -z "${SIM_RUN:-}" ]; then
  echo "bench faults: SIM_RUN is not set, so no run can start (use make bench-faults)"
  exit 1
fi

# Take the runs from the main bench, which starts each of them alone as +test=NAME
# DESIGN_JSON names another design description, such as a late change's, whose RTL and bench
# stand in a changed copy of the sources.
design=${DESIGN_JSON:-design.json}
bench=$(python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; print(b["top"], *b["files"])' "$design")
if [ -z "$bench" ]; then
  echo "bench faults: $design names no bench"
  exit 1
fi

# Find the folder that holds the RTL's rtl/ folder, since the patches name rtl/FILE
rtl_root=$(python3 -c '
import json, os, sys
roots = {os.path.dirname(os.path.dirname(f)) or "." for f in json.load(open(sys.argv[1]))["files"]}
print(roots.pop() if len(roots) == 1 else "")' "$design")
if [ -z "$rtl_root" ]; then
  echo "bench faults: the RTL of $design does not stand in one rtl folder"
  exit 1
fi
if [ ! -d "$rtl_root/rtl" ]; then
  echo "bench faults: $rtl_root/rtl cannot be read, so no run can start"
  exit 1
fi

# Each fault, then the top, bench files and plusargs of the run that must catch it
faults=(
  "request_stored_on_doorbell $bench +test=doorbell_alone"
  "request_stored_on_completion $bench +test=completion_alone"
  "credit_select_shared $bench +test=credit_merge"
  "doorbell_tail_cleared_beside_build $bench +test=doorbell_merge"
  "enable_takes_doorbell_tail $bench +test=doorbell_beside_enable"
  "request_sampled_late $bench +test=idle_latency"
  "credit_never_zero_on_qp54 $bench +test=zero_credit_rate"
  "sq_head_bit_11_stuck_on_qp105 $bench +test=large_sq_wrap"
  "next_burst_compare_bit_stuck $bench +test=next_burst_window"
  "completion_credit_test_inverted $bench +test=completion_beside_update"
)

# Faults of the changed copy of the RTL: the late change's and those of the later mends
if [ "$rtl_root" != "." ]; then
  faults+=(
    "eco/dropped_flag_from_tail_writes $bench +test=doorbell_dropped"
    "eco/dropped_flag_without_update_valid $bench +test=doorbell_dropped"
    "eco/dropped_flag_meets_any_qp $bench +test=doorbell_dropped"
    "eco/dropped_flag_clear_wins $bench +test=doorbell_dropped"
    "eco/dropped_flag_kept_through_core_reset $bench +test=doorbell_dropped"
    "eco/weight_read_carries_dropped_flag $bench +test=doorbell_dropped"
    "eco/error_flags_one_stage $bench +test=error_flag_order"
    "eco/split_floor_dropped $bench +test=empty_h2c_window"
    "eco/full_window_requests $bench +test=empty_h2c_window"
    "eco/empty_burst_taken $bench +test=empty_h2c_window"
    "eco/blocked_read_after_build $bench +test=read_behind_builds"
    "eco/owed_build_ignored $bench +test=reads_beside_builds"
    "eco/follow_never_offered $bench +test=stream_beside_acks"
    "eco/follow_command_class_only $bench +test=stream_beside_acks"
  )
  echo "bench faults: RTL and bench of $design, patches applied in $rtl_root"
fi

# Patches are read from BENCH_FAULT_DIR when it is set, so that a trial patch needs no entry
patch_dir=${BENCH_FAULT_DIR:-tests/bench_faults}

# The bench's watchdog ends a run that stalls in simulated time, so a run still going after
# RUN_SECONDS has stopped advancing time, as a zero-delay loop would. Such a run counts as caught,
# reported as hung, because the same run ended within the same limit on the unpatched RTL.
limit_s=${RUN_SECONDS:-300}

# Pick the faults
declare -A entry_of
order=()
for entry in "${faults[@]}"; do
  name=${entry%% *}
  entry_of[$name]=$entry
  order+=("$name")
done
if [ $# -gt 0 ]; then
  for name in "$@"; do
    if [ -z "${entry_of[$name]:-}" ]; then
      echo "bench faults: no entry for fault $name"
      exit 1
    fi
  done
  order=("$@")
fi

# Copy the RTL, the cell models and the benches once, so that edits made meanwhile reach no run
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
source=$build/source
rm -rf "$source" "$build/baseline"
mkdir -p "$source" "$build/baseline"
bench_files=$(for name in "${order[@]}"; do
  for word in ${entry_of[$name]#* }; do echo "$word"; done | sed -n '2,$p' | grep -v '^+'
done | sort -u)
for file in $rtl_files $bench_files model/*.v; do
  mkdir -p "$source/$(dirname "$file")"
  cp "$file" "$source/$file" || { echo "bench faults: $file cannot be read"; exit 1; }
done

# Share at most six processors among the runs, THREADS for each
threads=${THREADS:-4}
processors=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0))[:6])'))
if [ ${#processors[@]} -eq 0 ]; then
  echo "bench faults: no processor to run on"
  exit 1
fi
per_run=$(( threads < ${#processors[@]} ? threads : ${#processors[@]} ))
slots=$(( ${#processors[@]} / per_run ))
echo "bench faults: faults ${#order[@]}, runs at a time $slots, processors for each run $per_run"

# Run one bench run on a folder's RTL; arguments: folder, log, processors, then the entry less its name
run_bench() {
  local folder=$1 log=$2 cpus=$3 top=$4
  shift 4
  local files=() plusargs=() word
  for word in "$@"; do
    case $word in
      +*) plusargs+=("$word") ;;
      *) files+=("$source/$word") ;;
    esac
  done
  local design=()
  for word in $rtl_files; do design+=("$folder/$word"); done
  timeout --kill-after=10 "$limit_s" taskset -c "$cpus" \
    $SIM_RUN "$top" "$source"/model/*.v "${design[@]}" "${files[@]}" "${plusargs[@]}" +period_ns="$period_ns" \
    > "$log" 2>&1
}

# Judge a run from its exit status and log: pass, hung, broken or fail, then the first failing line
# A run that never printed the bench's start line was not judged by the bench, so that an RTL that
# the patch broke beyond reading cannot pass for a catch. The line quoted is the bench's own first
# failure where it has one, because an RTL assertion that fails in every run can come earlier.
judge() {
  local status=$1 log=$2 line
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "hung: no end within $limit_s s"
    return
  fi
  if ! grep -qE '^\[0\] .*: start' "$log"; then
    echo "broken: the bench did not start: $(grep -m1 -iE 'error|fatal' "$log" || tail -1 "$log")"
    return
  fi
  if [ "$status" -eq 0 ] && ! grep -q '^BENCH FAIL' "$log" && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
    echo "pass"
    return
  fi
  line=$(grep -m1 -E 'CHECK FAILED|MODEL MISMATCH|^BENCH FAIL' "$log")
  [ -n "$line" ] || line=$(grep -m1 -iE 'error|fatal|assert' "$log")
  [ -n "$line" ] || line="exit status $status, last line: $(tail -1 "$log")"
  echo "fail: ${line//$build\//}"
}

# Share jobs out among the slots; each job is "kind name", and each slot runs its share in turn
run_jobs() {
  local jobs=("$@") slot index
  for (( slot = 0; slot < slots; slot++ )); do
    local cpus
    cpus=$(IFS=,; echo "${processors[*]:$(( slot * per_run )):$per_run}")
    (
      for (( index = slot; index < ${#jobs[@]}; index += slots )); do
        "run_${jobs[index]%% *}" "${jobs[index]#* }" "$cpus"
      done
    ) &
  done
  wait
}

# Baseline: each named run once on the unpatched RTL
declare -A run_key
runs=()
for name in "${order[@]}"; do
  run=${entry_of[$name]#* }
  label="${run%% *} $(for word in $run; do case $word in +*) echo "$word" ;; esac; done | paste -sd' ')"
  key=$(echo "$label" | tr -d '+' | tr ' =' '_-')
  run_key[$name]=$key
  if [ ! -e "$build/baseline/$key.run" ]; then
    echo "$run" > "$build/baseline/$key.run"
    echo "$label" > "$build/baseline/$key.label"
    runs+=("baseline $key")
  fi
done

run_baseline() {
  local key=$1 cpus=$2 start=$SECONDS verdict
  run_bench "$source" "$build/baseline/$key.log" "$cpus" $(cat "$build/baseline/$key.run")
  verdict=$(judge $? "$build/baseline/$key.log")
  echo "$verdict" > "$build/baseline/$key.verdict"
  echo "bench faults: baseline $(cat "$build/baseline/$key.label"): ${verdict%%:*} in $(( SECONDS - start )) s"
}

begin=$SECONDS
echo "bench faults: baseline, each named run on the unpatched RTL"
run_jobs "${runs[@]}"

baseline_failed=0
for job in "${runs[@]}"; do
  key=${job#* }
  verdict=$(cat "$build/baseline/$key.verdict" 2>/dev/null || echo "fail: no verdict")
  if [ "$verdict" != "pass" ]; then
    echo "bench faults: baseline $(cat "$build/baseline/$key.label") failed, $verdict"
    baseline_failed=$((baseline_failed + 1))
  fi
done

# Plant each fault in its own copy of the RTL and run the run that must catch it
run_fault() {
  local name=$1 cpus=$2 folder=$build/$1 start=$SECONDS verdict file changed=0
  local key=${run_key[$1]}
  local label
  label=$(cat "$build/baseline/$key.label")
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in $rtl_files; do
    mkdir -p "$folder/$(dirname "$file")"
    cp "$source/$file" "$folder/$file"
  done

  if [ ! -f "$patch_dir/$name.patch" ]; then
    echo "MISSED $name: $patch_dir/$name.patch cannot be read" > "$folder/verdict"
  elif ! patch -p1 -s -f --no-backup-if-mismatch -d "$folder/$rtl_root" < "$patch_dir/$name.patch" > "$folder/patch.log" 2>&1; then
    echo "MISSED $name: the patch does not apply ($(head -1 "$folder/patch.log"))" > "$folder/verdict"
  else
    for file in $rtl_files; do
      cmp -s "$source/$file" "$folder/$file" || changed=1
    done
    if [ "$changed" -eq 0 ]; then
      echo "MISSED $name: the patch changes no RTL file" > "$folder/verdict"
    elif [ "$(cat "$build/baseline/$key.verdict")" != "pass" ]; then
      echo "MISSED $name: not judged, since $label fails on the unpatched RTL" > "$folder/verdict"
    else
      run_bench "$folder" "$folder/run.log" "$cpus" $(cat "$build/baseline/$key.run")
      verdict=$(judge $? "$folder/run.log")
      case $verdict in
        pass) echo "MISSED $name: $label passed" ;;
        broken*) echo "MISSED $name: ${verdict#broken: }" ;;
        hung*) echo "CAUGHT $name by $label: hung, ${verdict#hung: }" ;;
        *) echo "CAUGHT $name by $label: ${verdict#fail: }" ;;
      esac > "$folder/verdict"
    fi
  fi
  echo "bench faults: $name $(cut -d' ' -f1 "$folder/verdict" | tr A-Z a-z) in $(( SECONDS - start )) s"
}

jobs=()
for name in "${order[@]}"; do
  jobs+=("fault $name")
done
echo "bench faults: planting the faults"
run_jobs "${jobs[@]}"

# Report
echo
caught=0
for name in "${order[@]}"; do
  verdict=$(cat "$build/$name/verdict" 2>/dev/null || echo "MISSED $name: no verdict")
  echo "$verdict"
  case $verdict in CAUGHT*) caught=$((caught + 1)) ;; esac
done
missed=$(( ${#order[@]} - caught ))
echo
echo "bench faults: baseline of ${#runs[@]} runs, $baseline_failed failed"
echo "bench faults: ${#order[@]} faults, $caught caught, $missed missed, in $(( SECONDS - begin )) s"
if [ "$missed" -ne 0 ] || [ "$baseline_failed" -ne 0 ]; then
  echo "BENCH FAULTS FAIL"
  exit 1
fi
echo "BENCH FAULTS PASS"
