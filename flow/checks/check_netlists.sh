#!/bin/bash
# Withdrawn macro check on the flow's netlists

set -u -o pipefail
design=${DESIGN_TOP:-coyote_txs}
dir=${1:-build/$design}
reached=${2:-place}

# Netlists that each stage writes, in flow order
stages="
synth      synth.v
floorplan  floorplan.def
place      place.def place.v place_equiv.v
cts        cts.def
route      route.def
eco        eco.def
final      final.def final.v
views      views/$design.v
"

# Name the netlists of every stage up to the one reached
named=()
known=0
while read -r stage files; do
    [ -n "$stage" ] || continue
    named+=($files)
    if [ "$stage" = "$reached" ]; then
        known=1
        break
    fi
done <<< "$stages"
if [ $known -eq 0 ]; then
    echo "check_netlists: FAIL, no stage $reached, wanted one of" $(awk '{ print $1 }' <<< "$stages")
    exit 1
fi

# Find any other netlist there, such as the synthesis steps and the checks' own
mapfile -t found < <(cd "$dir" 2>/dev/null && find -L . -type f \( -name '*.v' -o -name '*.def' \) | sed 's|^\./||' | sort)
extra=()
for netlist in "${found[@]}"; do
    [[ " ${named[*]} " == *" $netlist "* ]] || extra+=("$netlist")
done
echo "check_netlists: reading ${#named[@]} netlists named up to stage $reached and ${#extra[@]} extra under $dir"

# Read each netlist for fakeram_256x128, as a module or an instance
# A named netlist must hold the top. An extra file that is not a netlist, or is gone, is only
# noted, because the equivalence step copies netlists into this folder while CI runs the check.
failures=0
checked=0
for netlist in "${named[@]}" "${extra[@]}"; do
    kind=extra
    header='^\s*(module|DESIGN)\s'
    if [[ " ${named[*]} " == *" $netlist "* ]]; then
        kind=named
        header="^\\s*(module|DESIGN)\\s+$design\\b"
    fi
    path=$dir/$netlist
    problem=""
    if [ ! -e "$path" ]; then
        problem="missing"
    elif ! grep -q -E "$header" "$path"; then
        problem="not a netlist$([ $kind = named ] && echo " of $design")"
    else
        count=$(grep -c -w fakeram_256x128 "$path")
        [ $? -gt 1 ] && problem="cannot be read"
    fi
    if [ -n "$problem" ] && [ $kind = extra ]; then
        echo "check_netlists: SKIP  extra  $netlist: $problem"
    elif [ -n "$problem" ]; then
        echo "check_netlists: FAIL  named  $netlist: $problem"
        failures=$((failures + 1))
    elif [ "$count" -gt 0 ]; then
        checked=$((checked + 1))
        echo "check_netlists: FAIL  $kind  $netlist: fakeram_256x128 found ($count lines)"
        grep -n -w -m 3 fakeram_256x128 "$path" | cut -c 1-160 | sed 's/^/    /'
        failures=$((failures + 1))
    else
        checked=$((checked + 1))
        echo "check_netlists: PASS  $kind  $netlist"
    fi
done

summary="$checked of $(( ${#named[@]} + ${#extra[@]} )) netlists read (${#named[@]} named up to $reached, ${#extra[@]} extra)"
if [ $failures -gt 0 ]; then
    echo "check_netlists: FAIL, $failures failed, $summary"
    exit 1
fi
echo "check_netlists: PASS, no fakeram_256x128 in $summary"
