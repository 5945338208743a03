# ---------------------------------------------------------------------------
# route.tcl  Global and detailed routing on Metal2 to Metal5
# ---------------------------------------------------------------------------

source flow/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# Global routing leaves most Metal2 and Metal3 tracks to the detailed router,
# which slows down sharply where those layers crowd.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_1_global_congestion.rpt -verbose

# Repair on global routes. repair_design is left out, because the timer finds
# no slew, load or fanout over its limit here, and the repair still buffered
# some 450 nets of seven and eight loads at a cost in setup slack. Limits that
# the extracted wires break are repaired after detailed routing.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement
global_connect

estimate_parasitics -global_routing
report_design_area
report_stage_timing global_route

write_db  $build/5_1_global.odb
write_def $build/5_1_global.def

# A trial stops here, so that an idea is judged at global route.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) ne ""} {
  return
}

# ---------------------------------------------------------------------------
# Decoupling
# ---------------------------------------------------------------------------
# Decap cells go in ahead of detailed routing, so that the router sees their
# Metal1. Added after it, they broke the Metal1 spacing rule M1.b. They are
# locked, so that the fill steps after routing leave them in place.
analyze_power_grid -net VDD -corner slow -source_type STRAPS
if {[info exists free_share]} {
  set decap_target [decap_from_free_share $free_share $decap_cells]
}
insert_decap -target_cap $decap_target -cells $decap_cells
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route -output_drc $build/reports/5_2_detail_drc.rpt -verbose 1
run_hook POST_DETAIL_ROUTE_TCL

# Fill cells in the gaps that the decap cells and repairs left
filler_placement $fill_cells
global_connect
check_placement

# The database is written before extraction, which drops the router's patches.
write_db  $build/5_route.odb
write_def $build/5_route.def

# Reports on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_route.spef
read_corner_parasitics $build/5_route.spef
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  > $build/reports/5_route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $build/reports/5_route_hold.rpt
report_clock_skew > $build/reports/5_route_skew.rpt
check_antennas -report_file $build/reports/5_route_antennas.rpt
report_design_area
report_stage_timing route
