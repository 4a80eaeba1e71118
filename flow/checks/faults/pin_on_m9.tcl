# Fault: a descriptor pin on M9

set box [[lindex [[$block findBTerm desc_valid] getBPins] 0] getBBox]
place_pin -pin_name desc_valid -layer M9 -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0] -force_to_die_boundary
