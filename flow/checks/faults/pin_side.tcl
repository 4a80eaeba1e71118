# Fault: a trace pin moved to the west edge

place_pin -pin_name elig_valid -layer M4 -location {0 120} -force_to_die_boundary
