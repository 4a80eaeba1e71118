# Coyote-TXS late change on the 1 GHz grade, layout settings

# Keep the grade's own settings
source flow/coyote_txs_1ghz/config.tcl
