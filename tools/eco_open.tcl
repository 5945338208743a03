# ---------------------------------------------------------------------------
# eco_open.tcl  laypnr session for an edit of a routed design
# ---------------------------------------------------------------------------

# Opened ahead of the edits, so that the step below knows what they touch.
follow_edits
