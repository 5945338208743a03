# ---------------------------------------------------------------------------
# grade_port_repair.tcl  Design repair of the 160 MHz grade
# ---------------------------------------------------------------------------

# As port_repair.tcl, with a fifth of each slew limit in hand. The scan
# enable tree is constant in mission mode, so no later repair sees it, and
# its routed slew came within 2% over the scan flops' limit.
repair_design -case_ports -slew_margin 20
