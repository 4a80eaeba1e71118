#!/bin/bash
# Mutant equivalence proofs

set -u
cd "$(dirname "$0")/../.."
build=$(realpath -m "${1:-build/coyote_txs/mutant_proofs}")
shift $(( $# > 0 ? 1 : 0 ))
limit_s=${PROOF_SECONDS:-1800}
here=tests/mutants

# SOURCE_DIR holds the rtl/ to mutate, the work tree unless set, for example to build/eco/src.
# A patch may land at an offset in another copy, but it must change the same lines.
source_folder=$(realpath -m "${SOURCE_DIR:-.}")

# Patch, and the proofs that answer it: "equal TOP [EXTRA]" compares the top's outputs in the
# mutated and the original RTL, and "holds TOP EXTRA SIGNAL [BOX]" shows that SIGNAL never rises in
# the mutated RTL. EXTRA is a file of this folder read with the RTL. BOX names modules, joined by
# commas, that are read as boxes and then cut out, so that their outputs are free in every cycle
# and the proof covers more than the block can do. The fault patches change outputs, and each must give FAIL and exit 1
# when named after the build folder (tests/mutants/run_proofs.sh DIR faults/NAME.patch):
# arbiter_pace_four_cycles differs from the original a few cycles after the zero state,
# pipe_hold_without_p3 lets a completion pass beside a QP control update in P3,
# tail_kept_on_enable leaves the tail of QP 52 uncleared when its enable meets a doorbell of
# another QP, and descriptor_output_from_store gives a wrong descriptor while desc_valid is high.
declare -A steps=(
  [arbiter_done_match_without_valid.patch]="equal txs_arbiter"
  [arbiter_resolve_gate_always_open.patch]="equal txs_arbiter"
  [eligibility_tail_beside_disable.patch]="holds coyote_txs update_out_of_turn.sv u_update_check.seen txs_doorbell_fifo,fakeram_256x64,txs_eligibility,txs_arbiter;equal eligibility_in_turn eligibility_in_turn.sv"
  [eligibility_arrival_beside_control.patch]="holds coyote_txs arrival_beside_control.sv u_arrival_check.passed txs_doorbell_fifo,fakeram_256x64,txs_eligibility,txs_arbiter;equal eligibility_in_pipeline eligibility_in_pipeline.sv"
  [descriptor_output_gate_without_reset.patch]="equal descriptor_fifo_defined_outputs descriptor_fifo_defined_outputs.sv"
  [faults/arbiter_pace_four_cycles.patch]="equal txs_arbiter"
  [faults/pipe_hold_without_p3.patch]="holds coyote_txs arrival_beside_control.sv u_arrival_check.passed txs_doorbell_fifo,fakeram_256x64,txs_eligibility,txs_arbiter"
  [faults/tail_kept_on_enable.patch]="holds coyote_txs update_out_of_turn.sv u_update_check.seen txs_doorbell_fifo,fakeram_256x64,txs_eligibility,txs_arbiter;equal eligibility_in_turn eligibility_in_turn.sv"
  [faults/descriptor_output_from_store.patch]="equal descriptor_fifo_defined_outputs descriptor_fifo_defined_outputs.sv"
)
patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
  patches=(arbiter_done_match_without_valid.patch arbiter_resolve_gate_always_open.patch
           eligibility_tail_beside_disable.patch eligibility_arrival_beside_control.patch
           descriptor_output_gate_without_reset.patch)
fi

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"

# Check the source folder
if [ -n "${SOURCE_DIR:-}" ]; then
  echo "RTL from $source_folder"
fi
for f in $rtl_files; do
  if [ ! -f "$source_folder/$f" ]; then
    echo "FAIL: $source_folder has no $f"
    exit 1
  fi
done

# Keep the clock gate cell as a box, for gates_to_enables.py to replace
cat > "$build/gate_box.v" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
endmodule
EOF

# Read one copy of the RTL, flatten it and put its gated registers behind enables
read_side() {
  local dir=$1 side=$2 top=$3 extra=$4 boxes=${5:-}
  local files="" options=""
  for f in $rtl_files; do files="$files $dir/$side/$f"; done
  for module in ${boxes//,/ }; do options="$options --blackboxed-module $module"; done
  cat > "$dir/$side.ys" <<EOF
read_verilog -sv $build/gate_box.v
read_slang --top $top --ignore-assertions --ignore-timing$options $files $extra
hierarchy -top $top
proc
flatten
memory_map
opt_clean
dffunmap
rename $top $side
write_json $dir/$side.json
EOF
  yosys -q -l "$dir/$side.log" -s "$dir/$side.ys" > /dev/null 2>&1 &&
    python3 $here/gates_to_enables.py "$dir/$side.json" "$dir/$side.enabled.json" >> "$dir/$side.log" 2>&1
}

# Write the AIGER of a design whose outputs must stay 0, every register starting at 0
write_aiger_of() {
  local dir=$1 script=$2
  cat >> "$script" <<EOF
opt -fast
dffunmap
techmap
opt -fast -nodffe -nosdff
aigmap
setundef -zero
zinit -all
stat
write_aiger -zinit $dir/miter.aig
EOF
  yosys -q -l "$dir/miter.log" -s "$script" > /dev/null 2>&1
}

# List the lines a patch or a diff removes and adds
changed_lines() {
  grep -E '^[-+]' | grep -vE '^(---|\+\+\+) ' | sort
}

# Prove that no output of the AIGER ever rises, by induction from the zero state
prove() {
  local dir=$1 label=$2
  local start status seconds stats
  start=$(date +%s)
  timeout "$limit_s" yosys-abc -c "read_aiger $dir/miter.aig; print_stats; strash; dprove -v" > "$dir/proof.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  stats=$(grep -m1 -o 'i/o = .*' "$dir/proof.log" | tr -s ' ')
  if [ $status -eq 124 ]; then
    echo "  no answer within $limit_s s"
    return 1
  elif grep -qi "Networks are not equivalent" "$dir/proof.log"; then
    echo "  $label fails $(grep -m1 -o 'in frame [0-9]*' "$dir/proof.log") from the zero state"
    return 1
  elif grep -q "Networks are equivalent" "$dir/proof.log"; then
    echo "  $label after every input sequence from the zero state ($stats, $seconds s)"
    return 0
  fi
  echo "  undecided, see $dir/proof.log"
  return 1
}

failures=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  if [ -z "${steps[$patch]:-}" ] || [ ! -f "$here/$patch" ]; then
    echo "FAIL $name: no such proof"
    failures=$((failures + 1))
    continue
  fi
  echo "proof $name"
  verdict=PASS
  step_number=0
  IFS=';' read -ra step_list <<< "${steps[$patch]}"
  for step in "${step_list[@]}"; do
    read -r kind top extra signal boxes <<< "$step"
    step_number=$((step_number + 1))
    dir=$build/$name/$step_number
    rm -rf "$dir" && mkdir -p "$dir"
    extra_file=${extra:+$here/$extra}

    # Apply the mutation to a copy of the RTL
    for side in gold gate; do
      for f in $rtl_files; do
        mkdir -p "$dir/$side/$(dirname $f)"
        cp "$source_folder/$f" "$dir/$side/$f"
      done
    done
    if ! patch -N -p1 --fuzz=0 -d "$dir/gate" < "$here/$patch" > "$dir/plant.log" 2>&1 ||
       cmp -s <(cat $dir/gold/rtl/*) <(cat $dir/gate/rtl/*); then
      echo "  the patch does not apply or changes nothing"
      verdict=FAIL
      break
    fi
    if ! cmp -s <(changed_lines < "$here/$patch") <(cd "$dir" && diff -ru gold/rtl gate/rtl | changed_lines); then
      echo "  the patch changes other lines than its own, see $dir/plant.log"
      verdict=FAIL
      break
    fi

    if [ "$kind" = equal ]; then
      echo "  $top, mutated against the original"
      if ! read_side "$dir" gold "$top" "$extra_file" || ! read_side "$dir" gate "$top" "$extra_file"; then
        echo "  the RTL could not be read, see $dir/gold.log and $dir/gate.log"
        verdict=FAIL
        break
      fi
      cat > "$dir/miter.ys" <<EOF
read_json $dir/gold.enabled.json
read_json $dir/gate.enabled.json
miter -equiv -flatten gold gate miter
hierarchy -top miter
flatten
EOF
      label="outputs equal"
    else
      echo "  $signal never rises in the mutated $top"
      if ! read_side "$dir" gate "$top" "$extra_file" "$boxes"; then
        echo "  the RTL could not be read, see $dir/gate.log"
        verdict=FAIL
        break
      fi
      cat > "$dir/miter.ys" <<EOF
read_json $dir/gate.enabled.json
hierarchy -top gate
delete -output w:*
expose w:$signal
EOF
      for module in ${boxes//,/ }; do
        echo "delete t:$module" >> "$dir/miter.ys"
      done
      echo "setundef -undriven -expose" >> "$dir/miter.ys"
      label="$signal low"
    fi
    if ! write_aiger_of "$dir" "$dir/miter.ys"; then
      echo "  no AIGER, see $dir/miter.log"
      verdict=FAIL
      break
    fi
    if ! prove "$dir" "$label"; then
      verdict=FAIL
      break
    fi
  done
  echo "$verdict $name"
  [ $verdict = PASS ] || failures=$((failures + 1))
done

echo "$(( ${#patches[@]} - failures )) proved, $failures failed"
test $failures -eq 0
