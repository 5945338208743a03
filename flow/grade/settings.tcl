# ---------------------------------------------------------------------------
# settings.tcl  Stage settings of the 160 MHz grade
# ---------------------------------------------------------------------------

source flow/setup.tcl

# Memory capture registers and planned skew
set capture_wrappers {
  u_data_ring_0 u_data_ring_1 u_data_ring_2 u_data_ring_3
  u_rel_ring_0 u_rel_ring_1 u_rel_ring_2 u_rel_ring_3 u_list_0 u_list_1
}
set skew_rings  {u_data_ring_0 u_data_ring_1 u_data_ring_2 u_data_ring_3}
set skew_target 0.20
set skew_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set skew_leaf   sg13g2_buf_4

# Failing ends
proc write_failing_ends {file corner} {
  set out [open $file w]
  foreach clock {clk pt_clk pclk} {
    foreach path [find_timing_paths -corner $corner -path_delay max -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set start [get_property $path startpoint]
      set end   [get_property $path endpoint]
      puts $out [format "%s\t%s\t%s\t%.3f" $clock [get_full_name $start] [get_full_name $end] \
        [get_property $path slack]]
    }
  }
  close $out
}
