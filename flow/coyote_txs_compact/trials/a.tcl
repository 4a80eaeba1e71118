# Floorplan trial A: aspect 2.0, the grades' row with its spare width shared by the four channels,
# placement density 0.70
# The core is 4,448 sites by 436 rows.
set die_width 244.512
set die_height 122.040
set place_density 0.70
set floor_trial_stop 1
