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

# New cells highlighted, the picture framed on them with a margin
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(CELLS)]]] \n]
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {[][]} $name {\\&}]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(DEF)"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst [$inst getName] 0
}
set unit [$block getDbUnitsPerMicron]
set margin 20.0
save_image -width 2000 -area [list [expr {$x0 / $unit - $margin}] [expr {$y0 / $unit - $margin}] \
  [expr {$x1 / $unit + $margin}] [expr {$y1 / $unit + $margin}]] $::env(IMAGE)
puts "eco picture: [llength $names] cells in [format %.0f [expr {($x1 - $x0) / $unit}]] x [format %.0f [expr {($y1 - $y0) / $unit}]] um"
