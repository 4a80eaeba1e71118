#!/bin/bash
# Withdrawn macro check on the flow's netlists

set -u -o pipefail
dir=${1:-build/${DESIGN_TOP:-coyote_txs}}

# Find the Verilog and DEF netlists of every stage
mapfile -t netlists < <(find -L "$dir" -type f \( -name '*.v' -o -name '*.def' \) 2>/dev/null | sort)
if [ ${#netlists[@]} -eq 0 ]; then
    echo "check_netlists: FAIL, no netlist found under $dir"
    exit 1
fi
echo "check_netlists: reading ${#netlists[@]} netlists under $dir"

# Count references to fakeram_256x128, as a module or an instance
failures=0
for netlist in "${netlists[@]}"; do
    if ! grep -q -E '^\s*(module\s|DESIGN\s)' "$netlist"; then
        echo "check_netlists: FAIL  $netlist: not a netlist"
        failures=$((failures + 1))
        continue
    fi
    count=$(grep -c -w fakeram_256x128 "$netlist")
    status=$?
    if [ $status -gt 1 ]; then
        echo "check_netlists: FAIL  $netlist: cannot be read"
        failures=$((failures + 1))
    elif [ "$count" -gt 0 ]; then
        echo "check_netlists: FAIL  $netlist: fakeram_256x128 found ($count lines)"
        grep -n -w -m 3 fakeram_256x128 "$netlist" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "check_netlists: PASS  $netlist"
    fi
done

if [ $failures -gt 0 ]; then
    echo "check_netlists: FAIL, $failures of ${#netlists[@]} netlists"
    exit 1
fi
echo "check_netlists: PASS, no fakeram_256x128 in ${#netlists[@]} netlists"
