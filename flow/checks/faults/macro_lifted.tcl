# Fault: one macro 1.08 um off the south core edge

set inst [find_inst u_sram_conn1.u_macro]
lassign [$inst getLocation] x y
move_to $inst $x [expr {$y + 1080}]
