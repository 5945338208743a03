# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, rows, pins, array fence and grid
# ---------------------------------------------------------------------------

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site  [[$db findMaster sg13g2_inv_1] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# ---------------------------------------------------------------------------
# Macro plan
# ---------------------------------------------------------------------------

# The one macro inside a wrapper instance
proc macro_of {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {wrapper} {
  set master [[macro_of $wrapper] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

lassign [size_of u_data_ring_0] data_width data_height
lassign [size_of u_rel_ring_0]  rel_width  rel_height
lassign [size_of u_list_0]      list_width list_height

# Each macro as {wrapper orientation x y width height} inside a core box.
# R0 leaves the pins on the south edge, MX on the north edge.
proc macro_plan {x0 y0 x1 y1} {
  global data_width data_height rel_width rel_height list_width list_height
  global macro_set_in macro_channel macro_halo site_width
  set west      [snap [expr {$x0 + $macro_set_in}] $site_width]
  set data_east [snap [expr {$x1 - $macro_set_in - $data_width}] $site_width]
  set rel_east  [snap [expr {$x1 - $macro_set_in - $rel_width}] $site_width]
  set north     [snap [expr {$y1 - $data_height}] 0.42]
  set middle    [expr {($y0 + $y1) / 2.0}]
  set rel_upper [snap [expr {$middle + $macro_channel / 2.0}] 0.42]
  set rel_lower [snap [expr {$middle - $macro_channel / 2.0 - $rel_height}] 0.42]
  set list_x    [snap [expr {$data_east - $macro_halo - $list_width}] $site_width]
  set list_y    [snap [expr {$y0 + $list_height + $macro_channel}] 0.42]
  list \
    [list u_data_ring_0 R0 $west      $north     $data_width $data_height] \
    [list u_data_ring_1 R0 $data_east $north     $data_width $data_height] \
    [list u_data_ring_2 MX $west      $y0        $data_width $data_height] \
    [list u_data_ring_3 MX $data_east $y0        $data_width $data_height] \
    [list u_rel_ring_0  R0 $west      $rel_upper $rel_width  $rel_height] \
    [list u_rel_ring_1  MX $west      $rel_lower $rel_width  $rel_height] \
    [list u_rel_ring_2  R0 $rel_east  $rel_upper $rel_width  $rel_height] \
    [list u_rel_ring_3  MX $rel_east  $rel_lower $rel_width  $rel_height] \
    [list u_list_0      R0 $list_x    $list_y    $list_width $list_height] \
    [list u_list_1      MX $list_x    $y0        $list_width $list_height]
}

# Keep-out around a macro: the halo, narrower on the pin edge
proc halo_box {orient x y width height} {
  global macro_halo macro_pin_halo
  set south [expr {$orient eq "R0" ? $macro_pin_halo : $macro_halo}]
  set north [expr {$orient eq "R0" ? $macro_halo : $macro_pin_halo}]
  list [expr {$x - $macro_halo}] [expr {$y - $south}] \
       [expr {$x + $width + $macro_halo}] [expr {$y + $height + $north}]
}

# Row pieces {x0 x1 y} that remain in a core once the keep-outs are cut out
proc row_pieces {x0 y0 x1 y1} {
  global row_height row_min_width site_width
  set boxes [lmap entry [macro_plan $x0 $y0 $x1 $y1] {
    lassign $entry wrapper orient x y width height
    halo_box $orient $x $y $width $height
  }]
  set pieces {}
  for {set y $y0} {$y + $row_height <= $y1 + 1e-6} {set y [expr {$y + $row_height}]} {
    set cuts {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y + $row_height && $by1 > $y} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set start $x0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut cx0 cx1
      set end [expr {$x0 + [snap [expr {$cx0 - $x0}] $site_width]}]
      if {$end - $start >= $row_min_width} {
        lappend pieces [list $start $end $y]
      }
      set start [expr {max($start, $x0 + ceil(($cx1 - $x0) / $site_width - 1e-6) * $site_width)}]
    }
    if {$x1 - $start >= $row_min_width} {
      lappend pieces [list $start $x1 $y]
    }
  }
  return $pieces
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Cell area of the netlist, every flop counted as its scan version
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq "sg13g2_dfrbpq_1"} {
    set master $scan_flop
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core inside a die of the given height, on the site and row grid
proc core_box {die_height} {
  global die_aspect core_margin site_width row_height
  set x0 [expr {ceil($core_margin / $site_width) * $site_width}]
  set y0 [expr {ceil($core_margin / $row_height) * $row_height}]
  set x1 [expr {$x0 + [snap [expr {$die_aspect * $die_height - $x0 - $core_margin}] $site_width]}]
  set y1 [expr {$y0 + [snap [expr {$die_height - $y0 - $core_margin}] $row_height]}]
  list $x0 $y0 $x1 $y1
}

# The south pins lie between data 2 and the list pair, and the array fence
# stands above the list pair.
proc south_pin_window {plan} {
  global data_width macro_pin_halo
  lassign [lindex $plan 2] - - data2_x
  lassign [lindex $plan 9] - - list1_x
  list [expr {$data2_x + $data_width + $macro_pin_halo}] [expr {$list1_x - $macro_pin_halo}]
}

proc fence_floor {plan} {
  global list_height macro_halo
  lassign [lindex $plan 8] - - - list0_y
  expr {$list0_y + $list_height + $macro_halo}
}

# A derivative with a floorplan of its own names a script that sets its
# settings and replaces the procedures above.
if {[info exists ::floorplan_plan]} {
  source $::floorplan_plan
}

# Both revisions take the frozen outline. Without one, the die is sized so
# that the netlist fills the target share of the placement rows.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  source $::env(OUTLINE)
} else {
  set row_target [expr {$cell_area / $core_utilization}]
  set low  500.0
  set high 2000.0
  while {$high - $low > 0.01} {
    set die_height [expr {($low + $high) / 2.0}]
    set row_area 0.0
    foreach piece [row_pieces {*}[core_box $die_height]] {
      lassign $piece px0 px1
      set row_area [expr {$row_area + ($px1 - $px0) * $row_height}]
    }
    if {$row_area < $row_target} {
      set low $die_height
    } else {
      set high $die_height
    }
  }
  set die_height [expr {ceil($high * 100.0) / 100.0}]
  set die_width  [expr {$die_aspect * $die_height}]
  set outline [open $build/outline.tcl w]
  puts $outline "set die_width  $die_width"
  puts $outline "set die_height $die_height"
  close $outline
}
lassign [core_box $die_height] core_x0 core_y0 core_x1 core_y1

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set plan [macro_plan $core_x0 $core_y0 $core_x1 $core_y1]
foreach entry $plan {
  lassign $entry wrapper orient x y width height
  set macro [macro_of $wrapper]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM

  # Placement keeps out of the halo as well as the rows do.
  lassign [halo_box $orient $x $y $width $height] hx0 hy0 hx1 hy1
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {max($hx0, $core_x0)}]] [ord::microns_to_dbu [expr {max($hy0, $core_y0)}]] \
    [ord::microns_to_dbu [expr {min($hx1, $core_x1)}]] [ord::microns_to_dbu [expr {min($hy1, $core_y1)}]]
}

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
# Rows are rebuilt piece by piece so that each halo is exact on every edge.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set index 0
foreach piece [row_pieces $core_x0 $core_y0 $core_x1 $core_y1] {
  lassign $piece px0 px1 py
  set orient [expr {round(($py - $core_y0) / $row_height) % 2 ? "MX" : "R0"}]
  set sites  [expr {round(($px1 - $px0) / $site_width)}]
  odb::dbRow_create $block ROW_$index $site [ord::microns_to_dbu $px0] [ord::microns_to_dbu $py] \
    $orient HORIZONTAL $sites [$site getWidth]
  incr index
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Spreads ports evenly over a stretch of one edge in the order given; a
# dash keeps a place free.
proc spread_pins {ports side from to layers} {
  set count [llength $ports]
  set step  [expr {($to - $from) / double($count)}]
  set index -1
  foreach port $ports {
    incr index
    if {$port eq "-"} continue
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      north { set location [list [snap $along 0.48] $::die_height] }
      south { set location [list [snap $along 0.48] 0] }
      west  { set location [list 0 [snap $along 0.42]] }
      east  { set location [list $::die_width [snap $along 0.42]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc bits {name width} {
  set result {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

# Symbols in stream order, each byte beside its reliability code
proc symbol_pins {data rel} {
  set result {}
  for {set symbol 0} {$symbol < 4} {incr symbol} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend result "$data\[[expr {8 * $symbol + $bit}]\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend result "$rel\[[expr {4 * $symbol + $bit}]\]"
    }
  }
  return $result
}

lassign [lindex $plan 0] - - data0_x
lassign [lindex $plan 1] - - data1_x

# Codeword in, between data 0 and data 1
set north_ports [concat in_valid in_ready in_sop in_eop [symbol_pins in_data in_rel] clk rst_n]
spread_pins $north_ports north [expr {$data0_x + $data_width + $macro_halo}] [expr {$data1_x - $macro_halo}] {Metal2}

# Corrected out, APB and test, between data 2 and the lists
set south_ports [concat \
  out_valid out_ready out_sop out_eop [bits out_status 16] [symbol_pins out_data out_rel] \
  pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr [bits apb_addr 8] \
  [bits apb_wdata 32] [bits apb_rdata 32] \
  scan_en test_mode [bits scan_in 8] [bits scan_out 8]]
spread_pins $south_ports south {*}[south_pin_window $plan] {Metal2 Metal4}

# Pass-through bus at the latitude of the north macro row
set bus_low  [expr {$core_y1 - $data_height}]
set bus_high $core_y1
spread_pins [concat pt_clk pt_rst_n [bits pt_in_data 144]] west $bus_low $bus_high {Metal3}
spread_pins [concat - - [bits pt_out_data 144]] east $bus_low $bus_high {Metal3}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan.tcl
replace_scan_flops

# ---------------------------------------------------------------------------
# Array fence
# ---------------------------------------------------------------------------
# The key-equation array is fenced in the middle of the centre band, between
# the list pair and the north macro row, so that its broadcast stays short.
set array_cells {}
set array_area 0.0
foreach inst [$block getInsts] {
  if {![string match $fence_cells [$inst getName]]} continue
  set master [$inst getMaster]
  set array_area [expr {$array_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend array_cells $inst
}
if {![llength $array_cells]} {
  error "no cell matches $fence_cells"
}
set band_low  [fence_floor $plan]
set band_high [expr {$core_y1 - $data_height - $macro_pin_halo}]
set fence_area   [expr {$array_area / $fence_density}]
set fence_height [snap [expr {min(0.8 * ($band_high - $band_low), sqrt($fence_area / 1.5))}] $row_height]
set fence_width  [snap [expr {$fence_area / $fence_height + $site_width}] $site_width]
set fence_x0 [snap [expr {($core_x0 + $core_x1 - $fence_width) / 2.0}] $site_width]
set fence_y0 [expr {$core_y0 + [snap [expr {($band_low + $band_high - $fence_height) / 2.0 - $core_y0}] $row_height]}]

set region [odb::dbRegion_create $block kes_array]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
  [ord::microns_to_dbu [expr {$fence_x0 + $fence_width}]] [ord::microns_to_dbu [expr {$fence_y0 + $fence_height}]]
set group [odb::dbGroup_create $region kes_array]
foreach inst $array_cells {
  $group addInst $inst
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source flow/pdn.tcl

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: cell area %.0f um2, fence %.1f x %.1f um" $cell_area $fence_width $fence_height]

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
