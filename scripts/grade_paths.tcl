# ---------------------------------------------------------------------------
# grade_paths.tcl  Memory read and port paths, one corner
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

# Capture registers of each memory
proc captures {pattern} {
  set found {}
  foreach pin [get_pins -quiet $pattern] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "D"} {
        lappend found [get_cells -of_objects $load]
      }
    }
  }
  return $found
}

proc worst {delay args} {
  set path [find_timing_paths -path_delay $delay {*}$args]
  if {$path eq ""} {
    return "        -"
  }
  format "%9.3f" [get_property [lindex $path 0] slack]
}

set out [open $::env(OUT) w]
puts $out "Worst slack in ns at $corner, setup (max) and hold (min)."
puts $out ""
puts $out [format "%-40s %9s %9s" "paths" "setup" "hold"]
foreach ring {u_data_ring_0 u_data_ring_1 u_data_ring_2 u_data_ring_3
              u_rel_ring_0 u_rel_ring_1 u_rel_ring_2 u_rel_ring_3 u_list_0 u_list_1} {
  set registers [captures $ring.u_macro/*DOUT*]
  set data [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  set scan [get_pins -of_objects $registers -filter "lib_pin_name == SCD"]
  set clocks [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]
  puts $out [format "%-40s %9s %9s" "$ring read data to capture" \
    [worst max -to $data] [worst min -to $data]]
  puts $out [format "%-40s %9s %9s" "$ring scan data into capture" \
    [worst max -to $scan] [worst min -to $scan]]
  puts $out [format "%-40s %9s %9s" "$ring from capture" \
    [worst max -from $clocks] [worst min -from $clocks]]
}
foreach {name ports} {
  "in_* ports to registers"   {in_*}
  "out_ready to registers"    {out_ready}
} {
  puts $out [format "%-40s %9s %9s" $name \
    [worst max -from [get_ports $ports]] [worst min -from [get_ports $ports]]]
}
foreach {name ports} {
  "registers to out_* ports"  {out_*}
  "registers to in_ready"     {in_ready}
  "registers to scan_out"     {scan_out*}
} {
  puts $out [format "%-40s %9s %9s" $name \
    [worst max -to [get_ports $ports]] [worst min -to [get_ports $ports]]]
}
close $out
