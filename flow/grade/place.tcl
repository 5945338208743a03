# ---------------------------------------------------------------------------
# place.tcl  Placement of the 160 MHz grade
# ---------------------------------------------------------------------------

source flow/grade/settings.tcl

read_db $build/2_floorplan.odb
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_dont_use $dont_use

# Placement
global_placement -timing_driven -density $place_density
source flow/grade/rings.tcl
bypass_read_buffers $capture_wrappers
set pinned [pin_capture_registers $capture_wrappers $macro_pin_halo]

# Scan chains by location
source flow/scan.tcl
stitch_scan_chains
global_placement -incremental -density $place_density
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

build_port_tree scan_en 8 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Tie cells at their loads
# Sign-off reads the slew of constant nets too. With a separation set,
# repair no longer merges tie cells again. A derivative that names a tie
# span groups the loads by place instead. A level that names a reset fanout
# builds its reset trees.
retie_constant_nets
if {[info exists tie_span]} {
  group_tie_cells $tie_fanout $tie_span
} else {
  repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
  repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
}
if {[info exists reset_fanout]} {
  build_reset_trees $reset_fanout $reset_buffers
}

# Every port that switches gets a buffer of its own. Timing repair at
# 6.25 ns took some input buffers out again, so they are kept.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      [$pin getInst] setDoNotTouch 1
    }
  }
}

# The scan enable is constant in mission mode, so its tree is built here.
estimate_parasitics -placement
source $::env(GRADE_REPAIR_TCL)

# Legal sites in the rows
detailed_placement
check_placement

# Supply pins of the buffers that placement and repair added
global_connect

# Reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  > $build/reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $build/reports/3_place_hold.rpt
report_design_area

# Setup slack by clock at the slow corner
foreach clock {clk pt_clk pclk} {
  set worst [find_timing_paths -corner slow -path_delay max -path_group $clock]
  set ends  [find_timing_paths -corner slow -path_delay max -path_group $clock \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts [format "place: %-6s WNS %7.3f ns  TNS %9.3f ns  %d failing ends" \
    $clock [get_property [lindex $worst 0] slack] $tns [llength $ends]]
}

write_db      $build/3_place.odb
write_def     $build/3_place.def
write_verilog $build/3_place.v
write_failing_ends $build/reports/3_place_failing.tsv slow
