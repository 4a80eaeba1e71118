# Power trial D: the level's own settings with 40 ps of setup slack kept by the power round. At 20 ps
# the round overshot to -2.9 ps of TNS under its margin beside trial B's tree and was taken back.
set eco_recover_margin 40
