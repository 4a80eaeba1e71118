# Fault: one scan input tied low

source [file join [file dirname [info script]] netlist.tcl]
lassign $argv input output chains_path

# Pick the longest chain
set chains [read_chains $chains_path]
set chain -1
set longest 0
dict for {index info} $chains {
    if {[lindex $info 1] > $longest} {
        set chain $index
        set longest [lindex $info 1]
    }
}

# Tie the scan input of the flop halfway down
read_netlist $input
set depth [expr {$longest / 2}]
set flop [lindex [chain_order [lindex [dict get $chains $chain] 2]] $depth]
connect_pin $flop SI 1'b0
puts "fault: chain $chain tied low at depth $depth ($flop)"
write_netlist $output
