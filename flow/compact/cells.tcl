# ---------------------------------------------------------------------------
# cells.tcl  Tie groups, reset trees and decap of the derivative
# ---------------------------------------------------------------------------

# Tie groups
# The constant loads of each value are taken in Hilbert order, and a group
# closes at the fanout or where the next load lies farther than the span
# from the group's first. Each group gets one tie cell at its centre and no
# buffer, since the tie cell itself has no slew to repair. The nets are kept
# from repair, which else gives each far load a tie cell of its own again.
proc group_tie_cells {fanout span} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set die   [$block getDieArea]
  set scale [expr {1023.0 / max([$die dx], [$die dy])}]
  set limit [ord::microns_to_dbu $span]
  set pins  [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]

  set before 0
  set loads [dict create sg13g2_tiehi {} sg13g2_tielo {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins $master] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm [dict get $pins $master]] getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] - x y
          dict lappend loads $master [list $load $x $y \
            [hilbert 10 [expr {int($x * $scale)}] [expr {int($y * $scale)}]]]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr before
  }

  set count 0
  dict for {master entries} $loads {
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 3 $entries] {
      lassign $entry - x y
      if {[llength $group]} {
        lassign [lindex $group 0] - x0 y0
        if {[llength $group] == $fanout || abs($x - $x0) + abs($y - $y0) > $limit} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $entry
    }
    if {[llength $group]} {
      lappend groups $group
    }

    foreach group $groups {
      set name "tie_group_[incr count]"
      set tie [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [dict get $pins $master]] connect $net
      set x 0.0
      set y 0.0
      foreach entry $group {
        lassign $entry load load_x load_y
        $load connect $net
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $tie setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 1
    }
  }
  puts "place: $before tie cells regrouped into $count, at most $fanout loads within $span um"
}

# Reset trees
# Each reset pin is followed back through placement's buffers to the net
# that drives it, and each such net with buffers or more loads than the
# fanout gets a tree by place. Repair buffered reset nets against coupling
# from their neighbours, which no limit asks for, and left chains of up to
# 39 buffers, so the tree's nets are kept from repair. A reset port's own
# net is not, since it still needs its port buffer.
proc build_reset_trees {fanout masters} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [$cell isDoNotTouch]} break
      set net [[$cell findITerm A] getNet]
    }
    dict set roots [$net getName] $net
  }

  set index 0
  foreach name [lsort [dict keys $roots]] {
    set net [dict get $roots $name]
    set loads 0
    set buffered 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
        incr buffered [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]
      }
    }
    if {$loads > $fanout || $buffered} {
      build_net_tree $net reset_[incr index] $fanout $masters
      if {![llength [$net getBTerms]]} {
        $net setDoNotTouch 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match reset_*_tree_net_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Decap from the free share
# The rows keep a set share free for routing and repair, and the decap
# cells take what is left after the placed cells.
proc decap_from_free_share {share cells} {
  set block [ord::get_db_block]
  set rows 0
  foreach row [$block getRows] {
    set site [$row getSite]
    incr rows [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
  }
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
      incr used [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  lassign $cells master capacitance
  set decap  [[ord::get_db] findMaster $master]
  set area   [expr {max(0, $rows * (1.0 - $share) - $used)}]
  set target [expr {$area / ([$decap getWidth] * [$decap getHeight]) * $capacitance}]
  set um2    [expr {[ord::dbu_to_microns 1] ** 2}]
  puts [format "route: rows %.0f um2, cells %.0f um2 (%.1f%%), decap %.0f um2 for %.1f pF at %.0f%% free" \
    [expr {$rows * $um2}] [expr {$used * $um2}] [expr {100.0 * $used / $rows}] \
    [expr {$area * $um2}] $target [expr {100.0 * $share}]]
  return $target
}
