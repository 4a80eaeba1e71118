# Coyote-TXS 1 GHz grade from the changed RTL, make settings

# The grade's synthesis and layout settings
include flow/coyote_txs_1ghz/grade.mk

# Design description, with the changed copy of the RTL, model and bench
DESIGN_JSON := designs/coyote_txs_1ghz_eco.json
SOURCE_COPY := eco-src

# The grade's constraints and pin order
SDC_GRADE := coyote_txs_1ghz

# The sign-off holds the ports, pins and outline to the grade's final layout
PIN_REFERENCE_GRADE := coyote_txs_1ghz

# CI places the grade alone, so this level's early run reads its synthesized netlist
EARLY_FROM_SYNTHESIS := 1

# Suffix of the level's pictures in doc/images
IMAGE_SUFFIX := _1ghz_eco
