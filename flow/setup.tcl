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
set cts_buffer_dist    151.2
set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin        0.10

# Routing
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5
set fill_cells         {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Cells kept out of every repair
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
  sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_decap_*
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

# Wire parasitics
source $platform/setRC.tcl
