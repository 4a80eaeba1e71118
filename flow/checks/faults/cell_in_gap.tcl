# Fault: one cell moved into the blocked gap east of the row

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        break
    }
}
set macro [find_inst u_sram_cmd1.u_macro]
move_to $inst [[$macro getBBox] xMax] 10260
puts "fault: moved [$inst getName]"
