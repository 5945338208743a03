# ---------------------------------------------------------------------------
# global_route.tcl  The routing stage up to its global routes
# ---------------------------------------------------------------------------

set ::env(GLOBAL_ROUTE_ONLY) 1
source flow/route.tcl
