# Coyote-TXS 1 GHz grade from the changed RTL, layout settings

# Keep the grade's own settings
source flow/coyote_txs_1ghz/config.tcl
