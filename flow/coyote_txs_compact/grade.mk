# Coyote-TXS compact derivative at 800 MHz, make settings

# Design description: the changed copy of release 1.3, whose RTL, model and bench are the frozen
# ones with the patches in eco/ applied
DESIGN_JSON := designs/coyote_txs_eco.json
SOURCE_COPY := eco-src

# The 800 MHz grade's synthesis settings and constraints
SLVT_PRICE := 0.04
SYNTH_SDC_EXTRA :=
SDC_GRADE := coyote_txs

# The sign-off holds the ports and the pin order to the 800 MHz grade's final layout
PIN_REFERENCE_GRADE := coyote_txs

# The outline is the derivative's own, so the abstract is compared pin order by pin order
OWN_OUTLINE := 1

# Suffix of the level's pictures in doc/images
IMAGE_SUFFIX := _compact
