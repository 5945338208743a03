# ---------------------------------------------------------------------------
# setup.tcl  Libraries, corners, parasitics and stage settings
# ---------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(STAGE_DIR)
set top      rsdec

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

# Floorplan
set core_utilization   0.50
set die_aspect         2.0
set core_margin        10.0
set macro_set_in       120.0
set macro_halo         40.0
set macro_pin_halo     20.0
set macro_channel      120.0
set row_min_width      10.0
set fence_density      0.60
set fence_cells        {u_sequencer.u_array.*}

# Power grid
set rail_width         0.44
set top_strap_width    2.20
set top_strap_pitch    75.60
set top_strap_offset   13.60
set macro_strap_width  2.20
set macro_strap_pitch  20.00
set macro_strap_offset 5.00

# Placement
set place_density      0.68
set scan_chains        {clk 6 pt_clk 1 pclk 1}
set sync_first_stage   {*sync*.first_stage*}

# Clock tree
set cts_cluster_size   8
set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set setup_margin       0.10

# Sign-off reads hold up to 0.02 ns below the flow's fast corner, so a margin
# of 0.05 ns is kept. At 0.10 ns the scan shift paths took a thousand more
# hold buffers.
set hold_margin        0.05

# Routing
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5
set layer_adjustments  {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode      sg13g2_antennanp
set antenna_margin     30
set routed_margin      0.35
set wire_cap_spread    {slow 1.12 fast 0.88}
set fill_cells         {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Decoupling, in pF. Each cell's capacitance is that of its transistors at
# 1.2 V in the kit's typical models (runs/r05/decap_cap.sp).
set decap_cells        {sg13g2_decap_8 0.035 sg13g2_decap_4 0.018}
set decap_target       300

# Cells kept out of every repair
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
  sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_decap_*
}

# A derivative's own settings, which its level names
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

define_corners slow fast

read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# ---------------------------------------------------------------------------
# Technology and cells
# ---------------------------------------------------------------------------
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Wire parasitics, estimated and extracted
source $platform/setRC.tcl
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ---------------------------------------------------------------------------
# Hooks and reports
# ---------------------------------------------------------------------------

# Options and scripts that the place and route tool adds to a step come from
# the environment, so that these scripts keep to OpenROAD's commands.
proc step_args {variable} {
  expr {[info exists ::env($variable)] ? $::env($variable) : {}}
}

proc run_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}

# Slack, latency and skew of each clock at both corners
proc report_stage_timing {stage} {
  foreach clock {clk pt_clk pclk} {
    foreach corner {slow fast} {
      set line [format "%s: %-6s %-4s" $stage $clock $corner]
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -corner $corner -path_delay $delay -path_group $clock]
        set ends  [find_timing_paths -corner $corner -path_delay $delay -path_group $clock \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
          set tns [expr {$tns + [get_property $end slack]}]
        }
        append line [format "  %s WNS %7.3f TNS %9.3f (%d)" \
          $check [get_property [lindex $worst 0] slack] $tns [llength $ends]]
      }
      with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner]
      if {[regexp {rise -> rise.*?([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $text - early late skew]} {
        append line [format "  latency %.2f to %.2f ns  skew %.3f ns" $early $late $skew]
      }
      puts $line
    }
  }
}

# Extracted wires at each corner. The extraction rules are nominal, so the
# slow and fast corners scale the wire capacitance by the spread of the
# kit's maximum and minimum rule sets.
proc read_corner_parasitics {spef} {
  global wire_cap_spread
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $wire_cap_spread {
    set scaled [file rootname $spef]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $scaled
  }
}
