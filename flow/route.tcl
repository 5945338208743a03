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

# Global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_report_file $build/reports/5_route_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Antennas and detailed routing
repair_antennas
detailed_route -output_drc $build/reports/5_route_drc.rpt

# Fill and supplies
filler_placement $fill_cells
global_connect

write_db  $build/5_route.odb
write_def $build/5_route.def
