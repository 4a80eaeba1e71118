#!/usr/bin/env bash
# Standard cell models for gate-level simulation
set -euo pipefail

output=${1:?usage: make_cell_models.sh OUTPUT.v}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mkdir -p "$(dirname "$output")"
work=$(mktemp -d "${TMPDIR:-/tmp}/cell_models.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Read the cell functions from the slow Liberty of every Vt flavour
commands=""
for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT RVT SLVT; do
        library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* 2>/dev/null | head -1)
        if [ -z "$library" ]; then
            echo "cell models: no $group $flavour Liberty in $platform/lib/NLDM" >&2
            exit 1
        fi
        commands="$commands read_liberty -ignore_miss_func $library;"
    done
done
echo "cell models: reading 15 Liberty files"
TMPDIR=/tmp yosys -q -p "$commands opt_clean; write_verilog -noattr $work/liberty.v" >"$work/yosys.log" 2>&1 || {
    cat "$work/yosys.log" >&2
    exit 1
}

# Make every edge-triggered register pessimistic about an unknown clock
# Yosys writes each flop as "always @(posedge C) R <= E;", which loads E on a 0-to-x edge as on
# a clean one, so a clock gate with an unknown enable would hide unknown state. The rewritten
# register loads E only on a 0-to-1 edge and goes unknown on any edge through x where E differs.
# The clock is taken as low before its first event, since a testbench clock that starts low
# gives no event at time 0 and its first rising edge would otherwise count as one from x.
awk '
    /^  always @\(posedge [A-Za-z_0-9]+\)$/ {
        clock = $0
        sub(/^  always @\(posedge /, "", clock)
        sub(/\)$/, "", clock)
        if ((getline body) > 0 && body ~ /^    [A-Za-z_0-9]+ <= [A-Za-z_0-9]+;$/) {
            split(body, word, /[ ;]+/)
            count++
            before = "clock_before_" count
            printf "  reg %s = 1'"'"'b0;\n", before
            printf "  always @(%s) begin\n", clock
            printf "    if (%s === 1'"'"'b0 && %s === 1'"'"'b1)\n", before, clock
            printf "      %s <= %s;\n", word[2], word[4]
            printf "    else if (%s !== 1'"'"'b1 && %s !== 1'"'"'b0 && %s !== %s)\n", before, clock, word[2], word[4]
            printf "      %s <= 1'"'"'bx;\n", word[2]
            printf "    %s = %s;\n", before, clock
            printf "  end\n"
            next
        }
        print
        print body
        next
    }
    { print }
' "$work/liberty.v" >"$work/registers.v"
echo "cell models: $(grep -c '^  reg clock_before_' "$work/registers.v") registers rewritten"

# Add empty modules for the physical cells, which have only supply pins
awk '
    $1 == "MACRO" { name = $2; signal = 0; next }
    $1 == "PIN" && name != "" && $2 != "VDD" && $2 != "VSS" { signal = 1 }
    $1 == "END" && $2 == name {
        if (!signal) printf "module %s;\nendmodule\n\n", name
        name = ""
    }
' "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef >"$work/physical.v"

{
    echo "// ASAP7 cell models from Liberty functions"
    echo
    cat "$work/registers.v" "$work/physical.v"
} >"$output"
echo "cell models: $(grep -c '^module' "$output") cells written to $output"
