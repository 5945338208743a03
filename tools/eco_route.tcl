# ---------------------------------------------------------------------------
# eco_route.tcl  laypnr placement and routing of an edit
# ---------------------------------------------------------------------------

# New cells are placed among the locked ones, with fill giving way, and the
# nets they touch are routed again in full.
puts "eco: [follow_edits -detailed]"
