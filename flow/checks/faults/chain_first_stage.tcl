# Fault: a synchronizer's first stage moved to the end of its chain

set flop [find_inst {u_doorbell_fifo.u_write_gray_sync.meta\[0\]$_DFF_P_}]
set scan_input [$flop findITerm SI]
set source [$scan_input getNet]
set output [output_net $flop]

# Find the flop after it and the chain's scan_out
lassign [chain_next $output] kind next
if {$kind ne "flop"} {
    error "the first stage already ends its chain"
}
set hop [list $kind $next]
while {[lindex $hop 0] eq "flop"} {
    set hop [chain_next [output_net [lindex $hop 1]]]
}
set port [lindex $hop 1]

# Close the chain over the flop, then hang it on the end
[$next findITerm SI] disconnect
[$next findITerm SI] connect $source
set end [$port getNet]
$scan_input disconnect
$scan_input connect $end
$port disconnect
$port connect $output
