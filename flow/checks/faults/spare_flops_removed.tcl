# Fault: spare flops removed until one fewer than 40 remain, at least 3 left in each region

# Sort the flops into the check's 4 by 2 regions over the core above the macro row
set core [$block getCoreArea]
set row_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set held [dict create]
set region_of [dict create]
foreach flop [spare_flops] {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {min(max(int(floor(($x - [$core xMin]) / ([$core xMax] - [$core xMin]) * 4)), 0), 3)}]
    set row [expr {min(max(int(floor(($y - $row_top) / ([$core yMax] - $row_top) * 2)), 0), 1)}]
    dict set region_of $flop $column,$row
    dict incr held $column,$row
}

# Remove flops from regions holding more than 3
set remaining [llength [spare_flops]]
foreach flop [spare_flops] {
    set region [dict get $region_of $flop]
    if {$remaining > 39 && [dict get $held $region] > 3} {
        unchain $flop
        odb::dbInst_destroy $flop
        dict incr held $region -1
        incr remaining -1
    }
}
puts "fault: $remaining spare flops left"
