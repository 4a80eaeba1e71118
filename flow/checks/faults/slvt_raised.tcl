# Fault: LVT cells swapped to SLVT until they pass 35% of the cells

set cells [llength [$block getInsts]]
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {[regsub {_L$} $name _SL twin] && [set master [$db findMaster $twin]] ne "NULL"
            && $slvt < 0.35 * $cells && [$inst swapMaster $master]} {
        incr slvt
    }
}
puts "fault: $slvt SLVT cells"
