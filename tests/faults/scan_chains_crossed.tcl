# Fault: two scan chains crossed at equal depth

source [file join [file dirname [info script]] netlist.tcl]
lassign $argv input output chains_path

# Pick the first two chains of one clock and one length
set chains [read_chains $chains_path]
set pair {}
dict for {index info} $chains {
    dict for {other other_info} $chains {
        if {$other > $index && [lrange $info 0 1] eq [lrange $other_info 0 1] && ![llength $pair]} {
            set pair [list $index $other]
        }
    }
}
if {![llength $pair]} {
    error "fault: no two chains share a clock and a length"
}
lassign $pair first_chain second_chain

# Swap the scan inputs of the two flops halfway down
# Both chains keep their length, so only chain-specific patterns can tell them apart.
read_netlist $input
set depth [expr {[lindex [dict get $chains $first_chain] 1] / 2}]
set first_flop [lindex [chain_order [lindex [dict get $chains $first_chain] 2]] $depth]
set second_flop [lindex [chain_order [lindex [dict get $chains $second_chain] 2]] $depth]
set first_net [pin_net $first_flop SI]
set second_net [pin_net $second_flop SI]
connect_pin $first_flop SI $second_net
connect_pin $second_flop SI $first_net
puts "fault: chains $first_chain and $second_chain crossed at depth $depth ($first_flop, $second_flop)"
write_netlist $output
