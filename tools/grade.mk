# ---------------------------------------------------------------------------
# grade.mk  laypnr settings of the 160 MHz grade
# ---------------------------------------------------------------------------

# The grade's placement and tree stages judge what those of release 1.0
# judge. Its routing and final stages are release 1.0's.
checks_grade/place := $(checks_place)
checks_grade/cts   := $(checks_cts)
