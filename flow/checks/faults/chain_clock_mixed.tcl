# Fault: a flop in the middle of chain 0 clocked by db_clk

set flops [chain_flops 0]
set clock [[lindex $flops [expr {[llength $flops] / 2}]] findITerm CLK]
$clock disconnect
$clock connect [$block findNet db_clk]
