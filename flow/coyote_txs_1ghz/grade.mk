# Coyote-TXS 1 GHz grade, make settings

# Design description
DESIGN_JSON := designs/coyote_txs_1ghz.json

# Price of SLVT's leakage in synthesis
# A quarter of the 800 MHz grade's price, so that synthesis takes SLVT on the paths that need it
# at 1 GHz; placement stops the flow where the share passes its cap.
SLVT_PRICE := 0.01

# Suffix of the grade's pictures in doc/images
IMAGE_SUFFIX := _1ghz

# Threads of each layout stage, which the results follow
THREADS ?= 8

# Constraints for synthesis alone, beside the functional ones
SYNTH_SDC_EXTRA := constraints/coyote_txs_1ghz_synth.sdc
