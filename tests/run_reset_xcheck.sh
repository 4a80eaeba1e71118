#!/usr/bin/env bash
# Four-state reset simulation of a netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/coyote_txs/place.v}
work=${2:-build/scan_checks/reset_xcheck}
limit=${SIM_TIMEOUT:-1800}

fail() {
    echo "reset xcheck: $*"
    echo "RESET XCHECK FAIL"
    exit 1
}

# Check the inputs
if [ -z "${GATESIM_CMD:-}" ]; then
    fail "GATESIM_CMD names no simulator (run it through make)"
fi
for file in "$netlist" model/icg_cell.v model/fakeram_256x64.v tests/reset_xcheck_tb.sv; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# Build the cell models for this run
tests/make_cell_models.sh "$work/cells.v" || fail "cell models could not be built"

# Reset from an unknown start and run idle
# No register is given a start value, so every flop and SRAM word begins unknown.
echo "reset xcheck: $netlist"
start=$SECONDS
timeout "$limit" $GATESIM_CMD --top reset_xcheck_tb "$work/cells.v" model/icg_cell.v model/fakeram_256x64.v \
    "$netlist" tests/reset_xcheck_tb.sv 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "reset xcheck: simulator exit $status after $((SECONDS - start)) s"

# Pass only on a clean exit with the testbench's own pass line
if [ "$status" -eq 124 ]; then
    fail "the simulation ran past $limit s"
fi
if [ "$status" -ne 0 ]; then
    fail "the simulation ended with exit $status"
fi
if grep -q '^RESET XCHECK FAIL' "$work/sim.log" || ! grep -q '^RESET XCHECK PASS' "$work/sim.log"; then
    fail "the testbench gave no pass"
fi
echo "reset xcheck: PASS on $netlist"
