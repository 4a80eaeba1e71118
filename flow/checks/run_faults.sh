#!/bin/bash
# Fault demonstrations for the layout checks

set -u -o pipefail
cd "$(dirname "$0")/../.."
design=${DESIGN_TOP:-coyote_txs}
build=${1:-build/$design}
work=build/checks/$(basename "$build")/faults
parallel=${THREADS:-4}
openroad="timeout 900 openroad -no_init -threads 1 -exit"

# Copy the inputs, so that a flow run meanwhile changes nothing under the checks
rm -rf "$work"
mkdir -p "$work/input"
cp $build/place.def $build/floorplan.def $build/synth.v "$work/input/" || exit 1

# Runs: name, input stage, CHECK_UNSTITCHED
# A name with a script in flow/checks/faults/ gets that fault on a copy of the input.
runs="
clean               place      0
floorplan_stage     floorplan  1
rows_trimmed        place      0
die_widened         place      0
macro_lifted        place      0
macros_swapped      place      0
macro_flipped       place      0
channel_narrowed    place      0
keepout_removed     place      0
cell_in_gap         place      0
pins_swapped        place      0
pin_side            place      0
pin_on_m9           place      0
route_m8_setting    place      0
signal_on_m9        place      0
flop_unscanned      place      0
stage_unstitched    floorplan  0
unstitched_claimed  place      1
chain_clock_mixed   place      0
flop_bypassed       place      0
chain_unbalanced    place      0
chain_first_stage   place      0
slvt_raised         place      0
macro_256x128       place      0
"

# Expectations: run, item, verdict, text in the item's line
expectations="
floorplan_stage     scan chains      PASS  not stitched yet, as CHECK_UNSTITCHED states
floorplan_stage     chain ends       PASS  not stitched yet, as CHECK_UNSTITCHED states
rows_trimmed        utilization      FAIL  of the core
rows_trimmed        outline          FAIL  height/width
die_widened         outline          FAIL  die (0.000, 0.000) to (272.918, 137.700) um
macro_lifted        macro row        FAIL  u_sram_conn1 is 1.080 um above the core edge
macros_swapped      macro row        FAIL  order u_sram_cmd0
macro_flipped       macro pairs      FAIL  u_sram_r2t1 is MY with pins east
channel_narrowed    macro pairs      FAIL  channel u_sram_conn0 to u_sram_conn1 13.00 um
keepout_removed     keep-outs        FAIL  not blocked
cell_in_gap         keep-outs        FAIL  sits in the gap
pins_swapped        south pin order  FAIL  holds evt_data[4]
pin_side            pin sides        FAIL  elig_valid on the west edge
pin_on_m9           routing layers   FAIL  desc_valid on routing level 9
route_m8_setting    routing layers   FAIL  routes signals up to M8
signal_on_m9        power layers     FAIL  special net scan_en on M9
flop_unscanned      scan flops       FAIL  fault_plain_flop
stage_unstitched    scan chains      FAIL  not stitched yet
stage_unstitched    chain ends       FAIL  not stitched yet
unstitched_claimed  scan chains      FAIL  but the design has them
chain_clock_mixed   scan chains      FAIL  on db_clk, wanted clk
flop_bypassed       chain cover      FAIL  scan flops on chains
chain_unbalanced    chain balance    FAIL  clk chains of
chain_first_stage   chain ends       FAIL  u_write_gray_sync.meta
slvt_raised         slvt share       FAIL  cells SLVT
macro_256x128       no 256x128       FAIL  u_sram_withdrawn
"

# A level with its own targets gets the runs of its outline and spare cells as well
settings=${CHECK_FLOW_DIR:-flow/${GRADE:-$design}}
if [ -f "$settings/targets.tcl" ]; then
    echo "run_faults: $settings/targets.tcl found, adding the runs of its targets"
    runs="$runs
die_narrowed          place  0
start_exceeded        place  0
spare_nand2_missing   place  0
spare_input_retied    place  0
cell_far_from_spares  place  0
spare_flops_removed   place  0
spare_flops_crowded   place  0
spare_flop_unchained  place  0
spare_flop_db_chain   place  0
spare_flop_db_clk     place  0
spare_flop_enable_inverted place  0
"
    expectations="$(echo "$expectations" | grep -v -E '^(die_widened|rows_trimmed) +outline ')
rows_trimmed          outline                FAIL  on the north
die_widened           outline                FAIL  um2 over
die_narrowed          outline                FAIL  outside 1.9 to 2.1
start_exceeded        utilization            FAIL  of the core
spare_nand2_missing   spare groups           FAIL  spare_000 has 1 NAND2, wanted 2
spare_input_retied    spare groups           FAIL  spare_000_nor2_0 A on spare_001_low
cell_far_from_spares  spare reach            FAIL  cells out of reach
spare_flops_removed   spare flops            FAIL  39 flops, fewer than 40
spare_flops_crowded   spare flops            FAIL  regions hold fewer than
spare_flop_unchained  spare flops in chains  FAIL  on no chain
spare_flop_db_chain   spare flops in chains  FAIL  on chain 7 (db_clk)
spare_flop_db_clk     spare flops            FAIL  clocked by db_clk
spare_flop_enable_inverted spare flops       FAIL  spare_002_flop SE on fault_enable_inverted
"
fi

# Apply one run's fault to a copy of its input and run the floorplan check
# A fault script ending in .sh changes a copy of the synthesized netlist instead of the DEF.
run_check() {
    local name=$1 stage=$2 unstitched=$3
    local dir=$work/$name
    local def=$work/input/$stage.def
    local netlist=$work/input/synth.v
    local flow=flow
    mkdir -p "$dir"
    if [ -f flow/checks/faults/$name.sh ]; then
        FAULT_NETLIST_IN=$netlist FAULT_NETLIST_OUT=$dir/synth.v flow/checks/faults/$name.sh > "$dir/fault.log" 2>&1 ||
            { echo "run_faults: $name could not be applied"; tail -3 "$dir/fault.log"; return; }
        netlist=$dir/synth.v
    fi
    if [ -f flow/checks/faults/$name.tcl ]; then
        FAULT_DEF_IN=$def FAULT_DEF_OUT=$dir/$stage.def FAULT_SCRIPT=flow/checks/faults/$name.tcl \
            $openroad flow/checks/faults/apply_fault.tcl > "$dir/fault.log" 2>&1 ||
            { echo "run_faults: $name could not be applied"; tail -3 "$dir/fault.log"; return; }
        def=$dir/$stage.def
    fi
    # Give the router a higher signal layer in a copy of the flow's scripts
    if [ "$name" = route_m8_setting ]; then
        cp -r flow "$dir/flow"
        echo "set_routing_layers -signal M2-M8 -clock M2-M8" >> "$dir/flow/stages/floorplan.tcl"
        flow=$dir/flow
    fi
    CHECK_DEF=$def CHECK_NETLIST=$netlist CHECK_FLOORPLAN_DEF=$work/input/floorplan.def CHECK_FLOW=$flow CHECK_UNSTITCHED=$unstitched \
        $openroad flow/checks/check_floorplan.tcl > "$dir/check.log" 2>&1
    echo $? > "$dir/status"
    echo "run_faults: $name checked, exit $(cat "$dir/status")"
}

# Run the floorplan check on every run, a few at a time
echo "run_faults: $(echo "$runs" | grep -c .) floorplan check runs, $parallel at a time"
while read -r name stage unstitched; do
    [ -n "$name" ] || continue
    while [ "$(jobs -r | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_check "$name" "$stage" "$unstitched" &
done <<< "$runs"
wait

# Judge the clean input
failures=0
if [ "$(cat $work/clean/status 2>/dev/null)" = 0 ] && grep -q "^check_floorplan: PASS, all" $work/clean/check.log; then
    echo "run_faults: PASS  clean: $(tail -1 $work/clean/check.log)"
else
    echo "run_faults: FAIL  clean: the clean input does not pass"
    grep "FAIL" $work/clean/check.log | sed 's/^/    /'
    failures=$((failures + 1))
fi

# Judge each expectation against its run
while read -r name rest; do
    [ -n "$name" ] || continue
    item=$(echo "$rest" | sed -E 's/ +(PASS|FAIL) .*//')
    verdict=$(echo "$rest" | sed -E 's/.* (PASS|FAIL) .*/\1/')
    text=$(echo "$rest" | sed -E 's/^.* (PASS|FAIL) +//')
    log=$work/$name/check.log
    line=$(grep -F "check_floorplan: $verdict  $item:" "$log" 2>/dev/null | grep -F -- "$text")
    status=$(cat $work/$name/status 2>/dev/null || echo none)
    if [ -n "$line" ] && { [ "$verdict" = PASS ] || [ "$status" != 0 ]; }; then
        echo "run_faults: PASS  $name: ${line#check_floorplan: }"
    else
        echo "run_faults: FAIL  $name: no '$verdict  $item' line with '$text' (exit $status)"
        grep -F "  $item:" "$log" 2>/dev/null | sed 's/^/    /'
        failures=$((failures + 1))
    fi
    # A fault proves nothing unless the clean input passes that item
    if [ "$verdict" = FAIL ] && grep -q -F -- "$text" <(grep -F "FAIL  $item:" $work/clean/check.log); then
        echo "run_faults: FAIL  $name: the clean input gives the same line"
        failures=$((failures + 1))
    fi
done <<< "$expectations"

# Run the netlist check to placement on the flow's netlists and on linked copies of them with
# the withdrawn macro in synth.v, place.v missing and place_equiv.v emptied
echo "run_faults: netlist check"
for name in netlist_256x128 netlist_missing netlist_empty; do
    rm -rf $work/$name
    mkdir -p $work/$name
    ln -s "$(realpath "$build")"/* $work/$name/
done
rm $work/netlist_256x128/synth.v
sed 's/^endmodule/  fakeram_256x128 u_sram_withdrawn ();\nendmodule/' $work/input/synth.v > $work/netlist_256x128/synth.v
rm $work/netlist_missing/place.v
rm $work/netlist_empty/place_equiv.v
: > $work/netlist_empty/place_equiv.v
for name in clean netlist_256x128 netlist_missing netlist_empty; do
    dir=$work/$name
    [ "$name" = clean ] && dir=$build
    flow/checks/check_netlists.sh "$dir" place > $work/$name.netlists.log 2>&1
    echo $? > $work/$name.netlists.status
done
if [ "$(cat $work/clean.netlists.status)" = 0 ]; then
    echo "run_faults: PASS  netlists clean: $(tail -1 $work/clean.netlists.log)"
else
    echo "run_faults: FAIL  netlists clean: $(tail -1 $work/clean.netlists.log)"
    grep 'FAIL' $work/clean.netlists.log | sed 's/^/    /'
    failures=$((failures + 1))
fi
for pair in "netlist_256x128:synth.v: fakeram_256x128 found" "netlist_missing:place.v: missing" \
        "netlist_empty:place_equiv.v: not a netlist"; do
    name=${pair%%:*}
    text=${pair#*:}
    if [ "$(cat $work/$name.netlists.status)" != 0 ] && grep -q -F "$text" $work/$name.netlists.log; then
        echo "run_faults: PASS  $name: $(grep -F "$text" $work/$name.netlists.log | head -1)"
    else
        echo "run_faults: FAIL  $name: the netlist check did not fail with '$text'"
        failures=$((failures + 1))
    fi
done

if [ $failures -gt 0 ]; then
    echo "run_faults: FAIL, $failures failures"
    exit 1
fi
echo "run_faults: PASS, every fault failed its item and the clean input passed"
