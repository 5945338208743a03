# ---------------------------------------------------------------------------
# spares.mk  laypnr settings of the spares levels
# ---------------------------------------------------------------------------

# The spares levels' placement and tree stages judge what the grade's judge.
checks_spares/place := $(checks_place)
checks_spares/cts   := $(checks_cts)
