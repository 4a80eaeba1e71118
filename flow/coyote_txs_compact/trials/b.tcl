# Floorplan trial B: aspect 1.9, a narrower die and a taller core above the macro row, the row's
# spare width again shared by the four channels, placement density 0.70
# The core is 4,331 sites by 448 rows.
set die_width 238.194
set die_height 125.280
set place_density 0.70
set floor_trial_stop 1
