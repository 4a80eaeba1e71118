# Coyote-TXS 800 MHz grade from the changed RTL, layout settings

# Keep the grade's own settings
source flow/coyote_txs/config.tcl
