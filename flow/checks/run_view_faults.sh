#!/bin/bash
# Fault demonstrations for the view read-back

set -u -o pipefail
cd "$(dirname "$0")/../.."
design=${DESIGN_TOP:-coyote_txs}
views=${1:-build/$design/views}
work=${2:-build/checks/view_faults}
export VIEW_TIMING=${VIEW_TIMING:-func:slow func:typical func:fast shift:slow}
abstract_reference=tests/cases/abstract_release_1_0.txt
outline=${OUTLINE_DEF:-}

if [ ! -s "$views/$design.lef" ] || [ ! -s "$views/${design}_func_tt.lib" ]; then
    echo "run_view_faults: FAIL, no views in $views; run make views first"
    exit 1
fi
if [ -n "$outline" ] && [ ! -s "$outline" ]; then
    echo "run_view_faults: FAIL, the outline $outline is missing or empty"
    exit 1
fi

# Runs: name, file, change, sessions to read, text of the expected FAIL line
# The session abstract is the comparison of the abstract with release 1.0's.
runs="
clean             | -                     | none     | lef ${design}_func_tt abstract | -
truncated_liberty | ${design}_func_tt.lib | truncate | ${design}_func_tt              | cannot be read
renamed_pin       | ${design}_func_tt.lib | rename   | lef ${design}_func_tt          | missing (signal evt_valid)
empty_netlist     | $design.v             | empty    | netlist_slow                   | empty
missing_abstract  | $design.lef           | remove   | lef                            | missing
obstructed_pins   | $design.lef           | obstruct | lef                            | lie under obstructions
cut_constraints   | ${design}_func_ss.sdc | truncate | netlist_slow                   | cannot be read
"

# Add the abstract's own runs
# A derivative with OUTLINE_DEF set keeps release 1.0's pins in their order on a die of its own,
# so a small move along the edge passes there and its runs break the order instead.
if [ -n "$outline" ]; then
    echo "run_view_faults: abstract held to the outline of $outline and to the pin order of $abstract_reference"
    runs+="
swapped_pins      | $design.lef           | swap      | abstract | holds db_clk, reference clk
pin_on_north_edge | $design.lef           | edge      | abstract | edge of desc_valid: north, reference south
pin_on_m6         | $design.lef           | layer     | abstract | layers of db_valid: M6, reference M4
turned_pin        | $design.lef           | direction | abstract | direction of db_ready: INPUT, reference OUTPUT
wide_abstract     | $design.lef           | widen     | abstract | size:
"
else
    runs+="
moved_pin         | $design.lef           | move     | abstract                       | missing: shape desc_valid M7 rect 92.288
"
fi

# Link every view into a folder of the run's own and change one file in a copy
make_views() {
    local dir=$1 file=$2 change=$3
    rm -rf "$dir"
    mkdir -p "$dir"
    for view in "$views"/*; do
        [ -f "$view" ] && ln -s "$(realpath "$view")" "$dir/"
    done
    [ "$file" = - ] && return
    rm "$dir/$file"
    case $change in
        truncate) head -c $(( $(stat -c %s "$views/$file") / 2 )) "$views/$file" > "$dir/$file" ;;
        rename) sed 's/pin("evt_valid")/pin("evt_valid_renamed")/' "$views/$file" > "$dir/$file" ;;
        empty) : > "$dir/$file" ;;
        obstruct) awk '/^ *SIZE / { size = $2 " " $4 } { print } /^ *OBS *$/ { print "    LAYER M9 ;"; print "     RECT  0 0 " size " ;" }' \
            "$views/$file" > "$dir/$file" ;;
        move) awk '/^ *PIN desc_valid$/ { pin = 1 } /^ *END desc_valid$/ { pin = 0 }
            pin && $1 == "RECT" { $2 += 0.2; $4 += 0.2 } { print }' "$views/$file" > "$dir/$file" ;;
        swap) sed -E 's/^( *(PIN|END) )clk$/\1clk_swapped/; s/^( *(PIN|END) )db_clk$/\1clk/; s/^( *(PIN|END) )clk_swapped$/\1db_clk/' \
            "$views/$file" > "$dir/$file" ;;
        edge) awk '/^ *SIZE / { height = $4 } /^ *PIN desc_valid$/ { pin = 1 } /^ *END desc_valid$/ { pin = 0 }
            pin && $1 == "RECT" { bottom = $3; $3 = height - $5; $5 = height - bottom } { print }' "$views/$file" > "$dir/$file" ;;
        layer) awk '/^ *PIN db_valid$/ { pin = 1 } /^ *END db_valid$/ { pin = 0 }
            pin && $1 == "LAYER" { $2 = "M6" } { print }' "$views/$file" > "$dir/$file" ;;
        direction) awk '/^ *PIN db_ready$/ { pin = 1 } /^ *END db_ready$/ { pin = 0 }
            pin && $1 == "DIRECTION" { $2 = "INPUT" } { print }' "$views/$file" > "$dir/$file" ;;
        widen) awk '/^ *SIZE / { $2 += 1.08 } { print }' "$views/$file" > "$dir/$file" ;;
        remove) ;;
    esac
}

failures=0
while IFS='|' read -r name file change sessions text; do
    name=$(echo $name)
    [ -n "$name" ] || continue
    file=$(echo $file)
    change=$(echo $change)
    sessions=$(echo $sessions)
    text=$(echo $text)
    dir=$work/$name
    make_views "$dir" "$file" "$change"
    : > "$work/$name.log"
    status=0
    read_back=$(echo ${sessions/abstract/})
    if [ -n "$read_back" ]; then
        VIEWS_DIR=$dir CHECK_ONLY="$read_back" tclsh flow/checks/check_views.tcl >> "$work/$name.log" 2>&1 || status=1
    fi
    if [[ " $sessions " == *" abstract "* ]]; then
        if [ -n "$outline" ]; then
            flow/checks/compare_abstract.py compare-order "$dir/$design.lef" $abstract_reference --def "$outline" \
                >> "$work/$name.log" 2>&1 || status=1
        else
            flow/checks/compare_abstract.py compare "$dir/$design.lef" $abstract_reference >> "$work/$name.log" 2>&1 || status=1
        fi
    fi
    echo "run_view_faults: $name read, exit $status"
    if [ "$name" = clean ]; then
        if [ $status -eq 0 ]; then
            grep -E '^(check_views|compare_abstract): PASS,' "$work/$name.log" | sed 's/^/run_view_faults: PASS  clean: /'
        else
            echo "run_view_faults: FAIL  clean: the unchanged views do not pass"
            grep 'FAIL' "$work/$name.log" | sed 's/^/    /'
            failures=$((failures + 1))
        fi
        continue
    fi
    line=$(grep -E '^(check_views|compare_abstract): FAIL  ' "$work/$name.log" | grep -F -- "$text" | head -1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "run_view_faults: PASS  $name: ${line#*: FAIL  }"
    else
        echo "run_view_faults: FAIL  $name: no FAIL line with '$text' (exit $status)"
        grep -E '^(check_views|compare_abstract): FAIL' "$work/$name.log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
done <<< "$runs"

if [ $failures -gt 0 ]; then
    echo "run_view_faults: FAIL, $failures failures"
    exit 1
fi
echo "run_view_faults: PASS, every fault failed the read-back and the unchanged views passed"
