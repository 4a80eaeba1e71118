# Coyote-TXS late change on the 800 MHz grade, layout settings

# Keep the grade's own settings
source flow/coyote_txs/config.tcl
