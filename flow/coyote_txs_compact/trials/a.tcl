# Floorplan trial A: aspect 2.0, the grades' row with its spare width shared by the four channels,
# placement density 0.70
set floor_trial_stop 1
