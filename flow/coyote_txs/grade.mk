# Coyote-TXS 800 MHz grade, make settings

# Design description
DESIGN_JSON := design.json

# Price of SLVT's leakage in synthesis, which holds its share of cells down
SLVT_PRICE := 0.04

# Suffix of the grade's pictures in doc/images
IMAGE_SUFFIX :=

# Constraints for synthesis alone, beside the functional ones: none
SYNTH_SDC_EXTRA :=
