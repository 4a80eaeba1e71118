# Coyote-TXS 1 GHz grade from the changed RTL, layout settings

# Keep the grade's own settings
source flow/coyote_txs_1ghz/config.tcl

# Build the reset tree through the clock inverters that repair leaves in the port chain
set reset_tree_through_clock_inverters 1
