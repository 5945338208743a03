# ---------------------------------------------------------------------------
# stage.tcl  laypnr hook that runs one flow stage
# ---------------------------------------------------------------------------

# The run record judges only these checks at the end of the stage.
check_run $::env(STAGE_CHECKS)

source flow/$::env(STAGE).tcl
