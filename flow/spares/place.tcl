# ---------------------------------------------------------------------------
# place.tcl  Placement of the 160 MHz grade with spare modules
# ---------------------------------------------------------------------------

source flow/grade/place.tcl

# Spare modules
# The legalizer places them with the logic, and their tie nets are routed
# with the rest.
source flow/spares/settings.tcl
source flow/spares/spares.tcl
set sites [insert_spares]
write_spare_sites $build/reports/3_place_spares.tsv $sites

detailed_placement
check_placement
global_connect

# On rows as full as the derivative's, later repairs moved modules off their
# sites, so a level that asks for it fixes them once they are legal.
if {[info exists spare_fixed] && $spare_fixed} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

estimate_parasitics -placement
report_design_area
foreach clock {clk pt_clk pclk} {
  set worst [find_timing_paths -corner slow -path_delay max -path_group $clock]
  puts [format "place: %-6s WNS %7.3f ns with spares" $clock [get_property [lindex $worst 0] slack]]
}

write_db      $build/3_place.odb
write_def     $build/3_place.def
write_verilog $build/3_place.v
