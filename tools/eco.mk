# ---------------------------------------------------------------------------
# eco.mk  laypnr settings of the check reserve ECO
# ---------------------------------------------------------------------------

# The ECO stage judges what the final stage of release 1.0 judges. Its
# placement and routing are laypnr's steps for small edits of a routed
# design, and the same rounds of routed repair follow.
checks_eco_reserve := $(checks_eco)
ECO_LAYOUT_ENV     := ECO_OPEN_TCL=tools/eco_open.tcl ECO_ROUTE_TCL=tools/eco_route.tcl
ECO_TOOL_FILES     := tools/eco.mk tools/eco_open.tcl tools/eco_route.tcl tools/post_route.tcl
