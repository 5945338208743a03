# ---------------------------------------------------------------------------
# eco_picture.tcl  Picture of an ECO's new cells
# ---------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Every new cell highlighted, the picture framed with a margin on those that
# the edit itself placed
set block [ord::get_db_block]

proc named_cells {path} {
  set cells {}
  foreach name [split [string trim [read [open $path]]] \n] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [regsub -all {[][]} $name {\\&}]]
    }
    if {$inst eq "NULL"} {
      error "no cell $name in $::env(DEF)"
    }
    lappend cells $inst
  }
  return $cells
}

foreach inst [named_cells $::env(CELLS)] {
  gui::highlight_inst [$inst getName] 0
}
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set names [named_cells $::env(FRAME)]
foreach inst $names {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set unit [$block getDbUnitsPerMicron]
set margin 20.0
save_image -width 2000 -area [list [expr {$x0 / $unit - $margin}] [expr {$y0 / $unit - $margin}] \
  [expr {$x1 / $unit + $margin}] [expr {$y1 / $unit + $margin}]] $::env(IMAGE)
puts "eco picture: [llength $names] cells in [format %.0f [expr {($x1 - $x0) / $unit}]] x [format %.0f [expr {($y1 - $y0) / $unit}]] um"
