#!/bin/bash
# Fault: synthesized netlist grown by 4,000 flops past the start bound

set -eu -o pipefail
awk -v count=4000 '
    { lines[NR] = $0 }
    /^endmodule/ { last = NR }
    END {
        for (line = 1; line <= NR; line++) {
            if (line == last) {
                for (i = 0; i < count; i++) {
                    printf "  DFFHQNx1_ASAP7_75t_L fault_grown_%d ();\n", i
                }
            }
            print lines[line]
        }
    }' "$FAULT_NETLIST_IN" > "$FAULT_NETLIST_OUT"
