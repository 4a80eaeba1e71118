# Fault: two event data pins swapped

set first [$block findBTerm {evt_data[3]}]
set second [$block findBTerm {evt_data[4]}]
set box1 [[lindex [$first getBPins] 0] getBBox]
set box2 [[lindex [$second getBPins] 0] getBBox]
set layer1 [[[lindex [[lindex [$first getBPins] 0] getBoxes] 0] getTechLayer] getName]
set layer2 [[[lindex [[lindex [$second getBPins] 0] getBoxes] 0] getTechLayer] getName]
place_pin -pin_name {evt_data[3]} -layer $layer2 -location [list [expr {([$box2 xMin] + [$box2 xMax]) / 2.0 / $dbu}] 0] -force_to_die_boundary
place_pin -pin_name {evt_data[4]} -layer $layer1 -location [list [expr {([$box1 xMin] + [$box1 xMax]) / 2.0 / $dbu}] 0] -force_to_die_boundary
