# Coyote-TXS late change on the 800 MHz grade, layout settings

# Keep the grade's own settings
source flow/coyote_txs/config.tcl

# Taps: a tap on a start net gets the smallest buffer at the net's driver where the driver has
# less setup slack than this, in ps, or the tap adds more loads or reaches farther, in um
set change_tap_slack 150
set change_tap_loads 2
set change_tap_reach 80
set change_tap_buffer BUFx2_ASAP7_75t_L

# Inverter of the reset where its leaf is inverted
set change_inverter INVx1_ASAP7_75t_L

# Hold target of the new paths and scan hops, in ps, as the grade's own repair
set change_hold_target 12.0
