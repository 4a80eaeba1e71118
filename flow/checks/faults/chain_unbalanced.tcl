# Fault: the last quarter of chain 0 moved onto the end of chain 1

set flops [chain_flops 0]
set cut [expr {3 * [llength $flops] / 4}]
set out0 [$block findBTerm {scan_out[0]}]
set out1 [$block findBTerm {scan_out[1]}]
set end0 [$out0 getNet]
set end1 [$out1 getNet]
set next [[lindex $flops [expr {$cut + 1}]] findITerm SI]
$next disconnect
$next connect $end1
$out0 disconnect
$out0 connect [output_net [lindex $flops $cut]]
$out1 disconnect
$out1 connect $end0
