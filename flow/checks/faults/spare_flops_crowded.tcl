# Fault: every spare flop moved onto the first one's place

set flops [spare_flops]
lassign [[lindex $flops 0] getLocation] x y
foreach flop $flops {
    move_to $flop $x $y
}
