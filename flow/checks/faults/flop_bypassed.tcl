# Fault: one flop of chain 1 left off the chain

set flops [chain_flops 1]
set middle [expr {[llength $flops] / 2}]
set scan_input [[lindex $flops $middle] findITerm SI]
set source [$scan_input getNet]
$scan_input disconnect
set next [[lindex $flops [expr {$middle + 1}]] findITerm SI]
$next disconnect
$next connect $source
