#!/bin/bash
# Equivalence of changed units with the frozen design

set -u
cd "$(dirname "$0")/../.."
if [ $# -lt 3 ]; then
  echo "usage: tests/proofs/run_change_proofs.sh BUILD_DIR CHANGED_SRC UNIT... [change_faults/NAME.patch...]"
  echo "CHANGED_SRC is the patched copy of the sources (make eco-src writes build/eco/src)"
  echo "PROOF_SECONDS limits each proof, 1800 s by default"
  exit 1
fi
build=$(realpath -m "$1")
source_dir=$(realpath -m "$2")
shift 2
limit_s=${PROOF_SECONDS:-1800}
here=tests/proofs

# New ports of the changes, as name, direction and width, several joined by semicolons. A new
# output is left out of the comparison, and a new input is held at 0, where the changed unit must
# act as the frozen one. The arbiter's offer takes two outputs of the eligibility array.
declare -A new_ports=(
  [txs_eligibility]="doorbell_dropped output 1;r2t_follow output 1;cmd_follow output 1"
  [txs_config]="doorbell_dropped input 1"
)

# Split the arguments into units and patches of the changed RTL
units=()
patches=()
for argument in "$@"; do
  case $argument in
    *.patch) patches+=("$argument") ;;
    *) units+=("$argument") ;;
  esac
done
if [ ${#units[@]} -eq 0 ]; then
  echo "FAIL: no unit to prove"
  exit 1
fi

rm -rf "$build/frozen" "$build/changed" && mkdir -p "$build"

# Take the frozen RTL from the work tree, and the changed RTL from the patched copy
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "frozen RTL from $(pwd)/rtl, changed RTL from $source_dir/rtl"
for f in $files; do
  if [ ! -f "$source_dir/$f" ]; then
    echo "FAIL: $source_dir/$f is missing, run make eco-src first"
    exit 1
  fi
  mkdir -p "$build/frozen/$(dirname "$f")" "$build/changed/$(dirname "$f")"
  cp "$f" "$build/frozen/$f"
  cp "$source_dir/$f" "$build/changed/$f"
  cmp -s "$f" "$source_dir/$f" || echo "  changed: $f"
done

# Apply the patches to the changed RTL. A fault patch must make its proof fail and exit 1.
for patch in "${patches[@]}"; do
  echo "changed RTL with $patch"
  cp -r "$build/changed" "$build/unpatched"
  if ! patch -s -p1 -d "$build/changed" < "$here/$patch" || diff -rq "$build/unpatched" "$build/changed" > /dev/null; then
    echo "FAIL: $patch does not apply or changes nothing"
    exit 1
  fi
  rm -rf "$build/unpatched"
done

# Keep the clock gate cell as a box, for gates_to_enables.py to replace
cat > "$build/gate_box.v" <<'VERILOG'
(* blackbox *)
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
endmodule
VERILOG

# Read one side's unit, flatten it and put its gated registers behind enables
read_side() {
  local dir=$1 side=$2 unit=$3
  local paths=""
  for f in $files; do paths="$paths $build/$side/$f"; done
  cat > "$dir/$side.ys" <<YOSYS
read_verilog -sv $build/gate_box.v
read_slang --top $unit --ignore-assertions --ignore-timing $paths
hierarchy -top $unit
proc
flatten
memory_map
opt_clean
dffunmap
rename $unit $side
write_json $dir/$side.json
YOSYS
  yosys -q -l "$dir/$side.log" -s "$dir/$side.ys" > /dev/null 2>&1 &&
    python3 tests/mutants/gates_to_enables.py "$dir/$side.json" "$dir/$side.enabled.json" >> "$dir/$side.log" 2>&1
}

# List a module's ports as name, direction and width
ports_of() {
  python3 -c '
import json, sys
module = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]
for name, port in sorted(module["ports"].items()):
    print(name, port["direction"], len(port["bits"]))
' "$1" "$2"
}

# Prove that the miter output never rises, by induction from the zero state
prove() {
  local dir=$1
  local start status
  start=$(date +%s)
  timeout "$limit_s" yosys-abc -c "read_aiger $dir/miter.aig; print_stats; strash; dprove -v" > "$dir/proof.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  size=$(grep -m1 -o 'i/o = .*' "$dir/proof.log" | tr -s ' ')
  if [ $status -eq 124 ]; then
    verdict="no answer within $limit_s s"
    return 1
  elif grep -qi "Networks are not equivalent" "$dir/proof.log"; then
    verdict="outputs differ $(grep -m1 -o 'in frame [0-9]*' "$dir/proof.log") from the zero state"
    return 1
  elif grep -q "Networks are equivalent" "$dir/proof.log"; then
    verdict="outputs equal after every input sequence from the zero state"
    return 0
  fi
  verdict="undecided, see $dir/proof.log"
  return 1
}

failures=0
for unit in "${units[@]}"; do
  echo "proof $unit"
  dir=$build/$unit
  rm -rf "$dir" && mkdir -p "$dir"

  echo "  reading both sides"
  if ! read_side "$dir" frozen "$unit" || ! read_side "$dir" changed "$unit"; then
    echo "FAIL $unit: the RTL could not be read, see $dir/frozen.log and $dir/changed.log"
    failures=$((failures + 1))
    continue
  fi

  # Check the new port, which only the changed side may have
  ports_of "$dir/frozen.enabled.json" frozen > "$dir/frozen.all_ports"
  ports_of "$dir/changed.enabled.json" changed > "$dir/changed.all_ports"
  extras=()
  IFS=';' read -r -a extras <<< "${new_ports[$unit]:-}"
  extra_names=""
  missing=0
  for extra in "${extras[@]}"; do
    read -r extra_name extra_direction _ <<< "$extra"
    if ! grep -qx "$extra" "$dir/changed.all_ports" || grep -q "^$extra_name " "$dir/frozen.all_ports"; then
      echo "FAIL $unit: the changed unit has no new port '$extra' beside the frozen unit's, see $dir/*.all_ports"
      missing=1
      break
    fi
    if [ "$extra_direction" = input ]; then
      echo "  new input $extra_name held at 0"
    else
      echo "  new output $extra_name left out of the comparison"
    fi
    extra_names="$extra_names $extra_name"
  done
  if [ $missing -ne 0 ]; then
    failures=$((failures + 1))
    continue
  fi

  # Compare the other ports, scan_en aside, which is held at 0 as in the release proofs
  awk '$1 != "scan_en"' "$dir/frozen.all_ports" > "$dir/frozen.ports"
  awk -v extras="$extra_names" 'BEGIN { split(extras, names, " "); for (i in names) skip[names[i]] = 1 }
    $1 != "scan_en" && !($1 in skip)' "$dir/changed.all_ports" > "$dir/changed.ports"
  if ! diff "$dir/frozen.ports" "$dir/changed.ports" > "$dir/ports.diff"; then
    echo "FAIL $unit: the ports differ, see $dir/ports.diff"
    failures=$((failures + 1))
    continue
  fi
  echo "  compared: $(awk '$2 == "output" { count++; bits += $3 } END { print count " outputs, " bits " bits" }' "$dir/frozen.ports")"
  tied=""
  for side in frozen changed; do
    if grep -q "^scan_en input 1$" "$dir/$side.all_ports"; then
      tied="$tied $side"
    fi
  done
  [ -n "$tied" ] && echo "  scan_en held at 0 on:$tied"

  echo "  building the miter"
  cat > "$dir/miter.ys" <<YOSYS
read_json $dir/frozen.enabled.json
read_json $dir/changed.enabled.json
YOSYS
  for side in $tied; do
    cat >> "$dir/miter.ys" <<YOSYS
cd $side
delete -port w:scan_en
connect -set scan_en 1'b0
cd
YOSYS
  done
  if [ ${#extras[@]} -gt 0 ]; then
    echo "cd changed" >> "$dir/miter.ys"
    for extra in "${extras[@]}"; do
      read -r extra_name extra_direction _ <<< "$extra"
      echo "delete -port w:$extra_name" >> "$dir/miter.ys"
      [ "$extra_direction" = input ] && echo "connect -set $extra_name 1'b0" >> "$dir/miter.ys"
    done
    echo "cd" >> "$dir/miter.ys"
  fi
  cat >> "$dir/miter.ys" <<YOSYS
miter -equiv -flatten frozen changed miter
hierarchy -top miter
flatten
opt -fast
dffunmap
techmap
opt -fast -nodffe -nosdff
aigmap
setundef -zero
zinit -all
stat
write_aiger -zinit $dir/miter.aig
YOSYS
  if ! yosys -q -l "$dir/miter.log" -s "$dir/miter.ys" > /dev/null 2>&1; then
    echo "FAIL $unit: no AIGER, see $dir/miter.log"
    failures=$((failures + 1))
    continue
  fi

  echo "  proving, at most $limit_s s"
  if prove "$dir"; then
    echo "PASS $unit: $verdict ($size, $seconds s)"
  else
    echo "FAIL $unit: $verdict ($size, $seconds s)"
    failures=$((failures + 1))
  fi
done

echo "$(( ${#units[@]} - failures )) proved, $failures failed"
test $failures -eq 0
