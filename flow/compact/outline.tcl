# ---------------------------------------------------------------------------
# outline.tcl  Die of the compact derivative
# ---------------------------------------------------------------------------

# The slot that the chip gives the decoder, twice as wide as tall. Both
# revisions of the derivative use it.
set die_width  2072.00
set die_height 1036.00
