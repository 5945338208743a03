# ---------------------------------------------------------------------------
# plan.tcl  Macro plan of the compact derivative
# ---------------------------------------------------------------------------

# Sourced by flow/floorplan.tcl in place of release 1.0's plan (doc/plan.rst,
# section 16). The north row, the reliability pairs and the pass-through
# columns stay as they were. The south row takes the list pair beside the
# south pins, so that the centre band keeps its full height under the array
# fence: data 2 and data 3 stand flush with the core's west and east edges,
# and the two list memories stand side by side, pins north, east of the pin
# window.

# Keep-out between macros of the south row, on edges without pins
set south_row_gap 20.0

# Release 1.0's plan with the south row moved
rename macro_plan release_macro_plan

proc macro_plan {x0 y0 x1 y1} {
  global data_width list_width south_row_gap site_width
  set south_east [expr {$x0 + [snap [expr {$x1 - $x0 - $data_width}] $site_width]}]
  set list0_x [expr {$x0 + [snap [expr {$south_east - $south_row_gap - $list_width - $x0}] $site_width]}]
  set list1_x [expr {$x0 + [snap [expr {$list0_x - $south_row_gap - $list_width - $x0}] $site_width]}]
  set plan {}
  foreach entry [release_macro_plan $x0 $y0 $x1 $y1] {
    lassign $entry wrapper orient x y width height
    switch $wrapper {
      u_data_ring_2 { set x $x0 }
      u_data_ring_3 { set x $south_east }
      u_list_0      { lassign [list MX $list0_x $y0] orient x y }
      u_list_1      { set x $list1_x }
    }
    lappend plan [list $wrapper $orient $x $y $width $height]
  }
  return $plan
}

# The south row's macros keep the narrow halo on their sides too, so the
# keep-out between them is the gap above, not two halos.
rename halo_box release_halo_box

proc halo_box {orient x y width height} {
  global south_row_gap core_y0
  lassign [release_halo_box $orient $x $y $width $height] x0 y0 x1 y1
  if {$orient eq "MX" && abs($y - $core_y0) < 1e-6} {
    set x0 [expr {$x - $south_row_gap}]
    set x1 [expr {$x + $width + $south_row_gap}]
  }
  list $x0 $y0 $x1 $y1
}

# The south pins keep release 1.0's window, between data 2 and list 1, and
# the fence stands on the south row's halo.
proc fence_floor {plan} {
  global data_height macro_pin_halo
  lassign [lindex $plan 2] - - - data2_y
  expr {$data2_y + $data_height + $macro_pin_halo}
}
