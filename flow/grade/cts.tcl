# ---------------------------------------------------------------------------
# cts.tcl  Clock trees of the 160 MHz grade
# ---------------------------------------------------------------------------

source flow/grade/settings.tcl

read_db $build/3_place.odb
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_dont_use $dont_use

# Clock trees of clk, pt_clk and pclk. The Liberty fanout limit of 8 binds
# the clock nets too, so clusters hold 8 sinks at most. The memories' clock
# pins are sinks of the clk tree like its registers, so that their read paths
# are timed against it.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_size $cts_cluster_size {*}[step_args CTS_ARGS]
set_propagated_clock [all_clocks]

# Planned skew at the data ring reads
source flow/grade/rings.tcl
estimate_parasitics -placement
plan_ring_skew $skew_rings $skew_target $skew_sizes $skew_leaf $cts_cluster_size

# Port budgets count from the mean arrival of the tree just built, so the
# constraints are read again.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# Timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  > $build/reports/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $build/reports/4_cts_hold.rpt
report_clock_skew > $build/reports/4_cts_skew.rpt
report_design_area
report_stage_timing cts
write_failing_ends $build/reports/4_cts_failing.tsv slow

write_db  $build/4_cts.odb
write_def $build/4_cts.def
