# ---------------------------------------------------------------------------
# synth.tcl  gatesyn script for the decoder netlist
# ---------------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build  $::env(STAGE_DIR)
set top    rsdec
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Slow corner, cells first since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from the library's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Plain flops only, so that each has a scan twin; the clock gates are
# instantiated in the RTL and never inferred.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_*
}

# Each constant output gets its own tie cell, which scan stitching removes.
set_tie_cells -per_port

# Registers stay as written, with their own polarity, so that sign-off can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The key-equation array stays a module of its own, so that its cells carry
# its path and the floorplan can fence them. The unit report keeps every
# module, for cell counts per unit.
set units [expr {[info exists ::env(UNITS)] && $::env(UNITS)}]
if {$units} {
  set_keep_hierarchy -all
} else {
  set_keep_hierarchy rsdec_kes_array
}

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Clock gates stay, even one that is always enabled.
set_dont_touch [get_cells -hierarchical {*_gate.u_cell}]

if {$units} {
  synthesize
  report_cell_usage
} else {
  synthesize -stages $build/synth_stages
  report_cell_usage -flat
  report_checks -path_count 5
  write_netlist -flat -paths $build/1_synth.v
}
