# Coyote-TXS 800 MHz grade from the changed RTL, make settings

# The grade's synthesis and layout settings
include flow/coyote_txs/grade.mk

# Design description, with the changed copy of the RTL, model and bench
DESIGN_JSON := designs/coyote_txs_eco.json
SOURCE_COPY := eco-src

# The grade's constraints and pin order
SDC_GRADE := coyote_txs

# The sign-off holds the ports, pins and outline to the grade's final layout
PIN_REFERENCE_GRADE := coyote_txs

# CI places the grade alone, so this level's early run reads its synthesized netlist
EARLY_FROM_SYNTHESIS := 1

# Suffix of the level's pictures in doc/images
IMAGE_SUFFIX := _eco
