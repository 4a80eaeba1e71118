# Fault: channel of the second pair cut to 13 um

set west [find_inst u_sram_conn0.u_macro]
set east [find_inst u_sram_conn1.u_macro]
lassign [$east getLocation] x y
move_to $east [expr {[[$west getBBox] xMax] + 13 * $dbu}] $y
