#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/coyote_txs/place.v}
chains=${2:-build/coyote_txs/scan_chains.txt}
work=${3:-build/scan_checks/scan_shift}
limit=${SIM_TIMEOUT:-3600}

fail() {
    echo "scan shift: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# Check the inputs
if [ -z "${GATESIM_CMD:-}" ]; then
    fail "GATESIM_CMD names no simulator (run it through make)"
fi
for file in "$netlist" "$chains" model/icg_cell.v model/fakeram_256x64.v tests/scan_shift_tb.sv; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# Build the cell models for this run
tests/make_cell_models.sh "$work/cells.v" || fail "cell models could not be built"

# Shift every chain
echo "scan shift: $netlist with the chains of $chains"
start=$SECONDS
timeout "$limit" $GATESIM_CMD --top scan_shift_tb "$work/cells.v" model/icg_cell.v model/fakeram_256x64.v \
    "$netlist" tests/scan_shift_tb.sv "+chains=$chains" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "scan shift: simulator exit $status after $((SECONDS - start)) s"

# Pass only on a clean exit with the testbench's own pass line
if [ "$status" -eq 124 ]; then
    fail "the simulation ran past $limit s"
fi
if [ "$status" -ne 0 ]; then
    fail "the simulation ended with exit $status"
fi
if grep -q '^SCAN SHIFT FAIL' "$work/sim.log" || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
    fail "the testbench gave no pass"
fi
echo "scan shift: PASS on $netlist"
