# Coyote-TXS late change on the 800 MHz grade, make settings

# The grade whose routed database the change starts from, and whose settings it keeps
BASE_GRADE := coyote_txs
include flow/$(BASE_GRADE)/grade.mk

# Design description, with the changed copy of the RTL and bench
DESIGN_JSON := designs/coyote_txs_eco.json

# Suffix of the level's pictures in doc/images
IMAGE_SUFFIX := _eco

# MD5 of the final DEF of release 1.1, which the change must start from
START_MD5 := b3df04757511d4cdfda0a1633e287b39
