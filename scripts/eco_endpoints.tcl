# ---------------------------------------------------------------------------
# eco_endpoints.tcl  Slack at an ECO's changed endpoints, one corner
# ---------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set memory [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*P_256x*_c2_bm_bist_$memory.lib] {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Worst path to each data pin of the listed registers and macro pins
set out [open $::env(OUT) w]
foreach pattern [split [string trim [read [open $::env(PINS)]]] \n] {
  foreach pin [get_pins -quiet $pattern] {
    set name [get_full_name $pin]
    set line [format "%-58s" $name]
    foreach delay {max min} {
      set path [find_timing_paths -to $pin -path_delay $delay]
      if {$path eq ""} {
        append line "         -"
      } else {
        append line [format "  %8.3f" [get_property [lindex $path 0] slack]]
      }
    }
    puts $out $line
  }
}
close $out
