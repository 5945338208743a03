# ---------------------------------------------------------------------------
# eco.tcl  Changes on the routed database and final views
# ---------------------------------------------------------------------------

source flow/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Changes asked for after the freeze go here, each with its reason, followed
# by the incremental routing below. The locked decap cells stay in place.
remove_fillers
global_route -start_incremental

# Post-route repair reads the nominal extraction, so a level that asks for
# it repairs here, on the corners' extracted wires, the limits and setup
# that the slow corner's wider wires break.
if {[info exists routed_corner_repair] && $routed_corner_repair} {
  read_corner_parasitics $build/5_route.spef
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/6_final_drc.rpt
filler_placement $fill_cells
global_connect

# The database is written before extraction, which drops the router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# Final timing on extracted parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $build/6_final.spef
read_corner_parasitics $build/6_final.spef
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  > $build/reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $build/reports/6_final_hold.rpt
report_clock_skew > $build/reports/6_final_skew.rpt
check_antennas -report_file $build/reports/6_final_antennas.rpt
report_design_area
report_stage_timing final
