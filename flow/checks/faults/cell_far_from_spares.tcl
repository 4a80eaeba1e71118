# Fault: a logic cell moved over the abutting SRAMs, out of reach of every spare group

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        break
    }
}
set box [[find_inst u_sram_conn1.u_macro] getBBox]
move_to $inst [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "fault: moved [$inst getName]"
