# ---------------------------------------------------------------------------
# region_use.tcl  Utilization of a placed layout by floorplan region
# ---------------------------------------------------------------------------

# Reads a placed DEF in OpenROAD and writes, for each region of the
# floorplan, its placement rows, the area of the standard cells whose centre
# lies in it (fill and decap cells left out) and their ratio. The regions
# follow the macros as placed: the array fence, the centre band beside it,
# the strips above and below the reliability pairs, the north gap between
# the north data macros, the pass-through columns beside them, and the
# south gap below the centre band. Halos are the floorplan's settings. The
# die, the memories and the regions are also written as boxes, for
# scripts/congestion_map.py.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set halo     $::env(MACRO_HALO)
set pin_halo $::env(MACRO_PIN_HALO)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The one memory inside a wrapper instance
proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return [box_um [$inst getBBox]]
    }
  }
  error "no memory in $wrapper"
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [macro_box u_data_ring_0] d0_x0 d0_y0 d0_x1 d0_y1
lassign [macro_box u_data_ring_1] d1_x0 d1_y0 d1_x1 d1_y1
lassign [macro_box u_rel_ring_0]  r0_x0 r0_y0 r0_x1 r0_y1
lassign [macro_box u_rel_ring_1]  r1_x0 r1_y0 r1_x1 r1_y1
lassign [macro_box u_rel_ring_2]  r2_x0 r2_y0 r2_x1 r2_y1

# The south gap reaches up to the highest south-row macro that stands on
# the core's south edge, with its halo.
set south_top $core_y0
foreach wrapper {u_data_ring_2 u_data_ring_3 u_list_0 u_list_1} {
  lassign [macro_box $wrapper] x0 y0 x1 y1
  if {abs($y0 - $core_y0) < 0.01} {
    set south_top [expr {max($south_top, $y1 + $pin_halo)}]
  }
}
set band_top [expr {$d0_y0 - $pin_halo}]

set fence {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set fence [box_um $box]
  }
}
if {$fence eq ""} {
  error "no array fence"
}

set regions [list \
  fence          $fence \
  north_gap      [list [expr {$d0_x1 + $halo}] $band_top [expr {$d1_x0 - $halo}] $core_y1] \
  columns_west   [list $core_x0 $band_top [expr {$d0_x0 - $halo}] $core_y1] \
  columns_east   [list [expr {$d1_x1 + $halo}] $band_top $core_x1 $core_y1] \
  strips_west    [list $core_x0 [expr {$r0_y1 + $halo}] [expr {$r0_x1 + $halo}] $band_top] \
  strips_west    [list $core_x0 $south_top [expr {$r1_x1 + $halo}] [expr {$r1_y0 - $halo}]] \
  strips_east    [list [expr {$r2_x0 - $halo}] [expr {$r0_y1 + $halo}] $core_x1 $band_top] \
  strips_east    [list [expr {$r2_x0 - $halo}] $south_top $core_x1 [expr {$r1_y0 - $halo}]] \
  band           [list $core_x0 $south_top $core_x1 $band_top] \
  south_gap      [list $core_x0 $core_y0 $core_x1 $south_top] \
]

# Rows and cells of each box. The band's figures leave out those of the
# fence and the strips, which lie inside it.
set names {}
foreach {name box} $regions {
  if {$name ni $names} {
    lappend names $name
    set rows($name) 0.0
    set cells($name) 0.0
  }
}
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [box_um [$row getBBox]]
}
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {sg13g2_fill_*} [$master getName]] ||
      [string match {sg13g2_decap_*} [$master getName]]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend cell_points [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {($x1 - $x0) * ($y1 - $y0)}]
}
foreach {name box} $regions {
  foreach row $row_boxes {
    set rows($name) [expr {$rows($name) + [overlap $row $box]}]
  }
  foreach {x y area} $cell_points {
    if {[inside $x $y $box]} {
      set cells($name) [expr {$cells($name) + $area}]
    }
  }
}
foreach inner {fence strips_west strips_east} {
  set rows(band)  [expr {$rows(band) - $rows($inner)}]
  set cells(band) [expr {$cells(band) - $cells($inner)}]
}

set out [open $::env(OUT) w]
puts $out [format "%-14s %12s %12s %8s" region rows_um2 cells_um2 use_pct]
set total_rows 0.0
set total_cells 0.0
foreach name $names {
  set use [expr {$rows($name) > 0 ? 100.0 * $cells($name) / $rows($name) : 0.0}]
  puts $out [format "%-14s %12.0f %12.0f %8.1f" $name $rows($name) $cells($name) $use]
  set total_rows  [expr {$total_rows + $rows($name)}]
  set total_cells [expr {$total_cells + $cells($name)}]
}
puts $out [format "%-14s %12.0f %12.0f %8.1f" all $total_rows $total_cells [expr {100.0 * $total_cells / $total_rows}]]
close $out

set out [open $::env(BOXES) w]
puts $out "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [box_um [$inst getBBox]]"
  }
}
foreach {name box} $regions {
  puts $out "region $box $name"
}
close $out
