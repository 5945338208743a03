# ---------------------------------------------------------------------------
# port_repair.tcl  Design repair including ports under case analysis
# ---------------------------------------------------------------------------

# The router's own option also buffers nets from ports held constant by case
# analysis, so that scan_en gets its tree in mission mode.
repair_design -case_ports
