# Fault: a spare flop taken off its clk chain and hung on the end of the db_clk chain

set flop [lindex [spare_flops] 0]
unchain $flop
set port [$block findBTerm {scan_out[7]}]
set end [$port getNet]
[$flop findITerm SI] connect $end
$port disconnect
$port connect [output_net $flop]
