#!/usr/bin/env bash
# Fault demonstrations for the scan shift and reset simulations
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/coyote_txs/place.v}
chains=${2:-build/coyote_txs/scan_chains.txt}
work=${3:-build/scan_checks/faults}
rm -rf "$work"
mkdir -p "$work/input"

# Copy the inputs, so that a flow run meanwhile changes nothing under the checks
cp "$netlist" "$work/input/netlist.v" && cp "$chains" "$work/input/scan_chains.txt" || {
    echo "SIM FAULTS FAIL: $netlist or $chains cannot be read"
    exit 1
}
netlist=$work/input/netlist.v
chains=$work/input/scan_chains.txt

summary=()
failed=0

# Run one check and compare its outcome with the expected one
# A fault counts as caught only when the testbench itself judged it, so that a netlist the
# fault script broke beyond reading cannot pass for a detection.
judge() {
    local name=$1 expected=$2 verdict=$3
    shift 3
    echo "sim faults: $name, expecting $expected"
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    local outcome=pass
    if [ "$status" -ne 0 ]; then
        outcome=fail
        if [ -n "$verdict" ] && ! grep -q "^$verdict" "$work/$name.log"; then
            outcome="fail without a verdict"
        fi
    fi
    grep -E 'FAIL|PASS on|unknown cycles|missing' "$work/$name.log" | head -12
    if [ "$outcome" = "$expected" ]; then
        summary+=("$(printf '%-22s %-8s %s' "$name" "$expected" "as expected")")
    else
        summary+=("$(printf '%-22s %-8s %s' "$name" "$expected" "got $outcome")")
        failed=$((failed + 1))
    fi
}

# Plant the faults
fault() {
    local name=$1
    shift
    echo "sim faults: planting $name"
    tclsh "tests/faults/$name.tcl" "$@" || { echo "sim faults: $name could not be planted"; exit 1; }
}
fault reset_removed "$netlist" "$work/reset_removed.v" evt_credit
fault scan_input_tied "$netlist" "$work/scan_input_tied.v" "$chains"
fault scan_chains_crossed "$netlist" "$work/scan_chains_crossed.v" "$chains"

# Reset check
judge reset_clean pass "" \
    tests/run_reset_xcheck.sh "$netlist" "$work/reset_clean"
judge reset_removed fail "RESET XCHECK FAIL:" \
    tests/run_reset_xcheck.sh "$work/reset_removed.v" "$work/reset_removed"
judge reset_no_netlist fail "" \
    tests/run_reset_xcheck.sh "$work/missing.v" "$work/reset_no_netlist"

# Scan shift check
judge scan_no_netlist fail "" \
    tests/run_scan_shift.sh "$work/missing.v" "$chains" "$work/scan_no_netlist"
judge scan_clean pass "" \
    tests/run_scan_shift.sh "$netlist" "$chains" "$work/scan_clean"
judge scan_input_tied fail "SCAN SHIFT FAIL:" \
    tests/run_scan_shift.sh "$work/scan_input_tied.v" "$chains" "$work/scan_input_tied"
judge scan_chains_crossed fail "SCAN SHIFT FAIL:" \
    tests/run_scan_shift.sh "$work/scan_chains_crossed.v" "$chains" "$work/scan_chains_crossed"

echo
printf '%-22s %-8s %s\n' run expected result
printf '%s\n' "${summary[@]}"
if [ "$failed" -ne 0 ]; then
    echo "SIM FAULTS FAIL: $failed of ${#summary[@]} runs not as expected"
    exit 1
fi
echo "SIM FAULTS PASS: ${#summary[@]} runs as expected"
