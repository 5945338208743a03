# ---------------------------------------------------------------------------
# post_route.tcl  laypnr timing repair on the routed design
# ---------------------------------------------------------------------------

# Rounds of repair on extracted wires, each routed again and undone if it
# loses. The extraction is nominal, so setup keeps a margin for the slow
# corner's wider wire capacitance, and hold keeps that of the earlier stages.
repair_routed_timing -rounds 3 -setup_margin $::routed_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rc_rules]
