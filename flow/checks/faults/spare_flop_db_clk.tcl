# Fault: a spare flop clocked by db_clk

set clock [[lindex [spare_flops] 0] findITerm CLK]
$clock disconnect
$clock connect [$block findNet db_clk]
