# Fault: R2T and command data macros swapped

set first [find_inst u_sram_r2t0.u_macro]
set second [find_inst u_sram_cmd0.u_macro]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
move_to $first $x2 $y2
move_to $second $x1 $y1
