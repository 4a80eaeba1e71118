# Fault: one macro turned with its pins away from the channel

set inst [find_inst u_sram_r2t1.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setPlacementStatus FIRM
