# Floorplan trial C: trial B's aspect 1.9, with the placement density lowered to 0.64, just above
# the 60% that the standard cells fill of their free area at the start of placement, so that
# global placement spreads them over the whole core
set die_width 238.194
set die_height 125.280
set place_density 0.64
set floor_trial_stop 1
