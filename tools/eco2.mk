# ---------------------------------------------------------------------------
# eco2.mk  laypnr settings of ECO 2
# ---------------------------------------------------------------------------

# ECO 2 judges what the final stage of the grade judges. Its routing is
# laypnr's step for small edits, with no repair, since no cell may change.
checks_eco2 := $(checks_eco)
