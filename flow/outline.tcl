# ---------------------------------------------------------------------------
# outline.tcl  Die size frozen at RTL freeze
# ---------------------------------------------------------------------------

# Sized in run r03 so that the base netlist with scan flops fills 50% of the
# placement rows at a width of twice the height. Both revisions use it.
set die_width  2274.66
set die_height 1137.33
