# Coyote-TXS late change on the 1 GHz grade, make settings

# The grade whose routed database the change starts from, and whose settings it keeps
BASE_GRADE := coyote_txs_1ghz
include flow/$(BASE_GRADE)/grade.mk

# Design description, with the changed copy of the RTL and bench
DESIGN_JSON := designs/coyote_txs_1ghz_eco.json

# Suffix of the level's pictures in doc/images
IMAGE_SUFFIX := _1ghz_eco

# MD5 of the final DEF of release 1.2, which the change must start from
START_MD5 := 89c0c935d54899174995ffbeac62d4fe
