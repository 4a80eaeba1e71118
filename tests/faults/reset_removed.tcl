# Fault: one control output loses its reset

source [file join [file dirname [info script]] netlist.tcl]
lassign $argv input output port
if {$port eq ""} {
    set port evt_credit
}

# Make the output's flop hold whatever it starts with
# Its data pin takes the inverse of its own QN, so neither reset nor load reaches it.
read_netlist $input
set flop [port_flop $port]
connect_pin $flop D fault_hold
add_wire fault_hold
add_text " INVx1_ASAP7_75t_L fault_hold_inverter (.A([pin_net $flop QN]),\n    .Y(fault_hold));\n"
puts "fault: $port loses its reset ($flop holds its start value)"
write_netlist $output
