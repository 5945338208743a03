# ---------------------------------------------------------------------------
# spares.tcl  Spare module map and insertion
# ---------------------------------------------------------------------------

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Points on the centre line of every placement row segment, spaced by step.
# A cell's centre then lies within step of a point of its own row.
proc row_samples {step} {
  set block [ord::get_db_block]
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + [um [expr {$step / 2.0}]]}]} {$x < [$box xMax]} {incr x [um $step]} {
      lappend samples [list $x $y]
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $samples]]
}

proc nearest_distance {x y sites} {
  set best Inf
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Module sites, each with its kind: one at each control register beyond the
# control reach of the sites so far, then the grid points that lie on rows
# and have no site within the reach, then one at each row point
# still beyond the reach.
proc spare_sites {reach control_reach step units skip} {
  set block [ord::get_db_block]
  set samples [row_samples $step]
  set pitch [expr {$reach * sqrt(2.0)}]
  set core [$block getCoreArea]

  set registers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set wanted 0
    foreach pattern $units {
      if {[string match $pattern $name]} { set wanted 1 }
    }
    foreach pattern $skip {
      if {[string match $pattern $name]} { set wanted 0 }
    }
    if {$wanted} {
      lappend registers [list $name $inst]
    }
  }
  # A control site stands at the mean place of the uncovered registers
  # within the reach of the first one.
  set sites {}
  set limit [um $control_reach]
  set places [lmap entry [lsort -index 0 $registers] { [lindex $entry 1] getLocation }]
  foreach place $places {
    lassign $place rx ry
    if {[nearest_distance $rx $ry $sites] <= $limit} continue
    set sx 0.0
    set sy 0.0
    set count 0
    foreach other $places {
      lassign $other ox oy
      if {hypot($ox - $rx, $oy - $ry) <= $limit && [nearest_distance $ox $oy $sites] > $limit} {
        set sx [expr {$sx + $ox}]
        set sy [expr {$sy + $oy}]
        incr count
      }
    }
    lappend sites [list [expr {round($sx / $count)}] [expr {round($sy / $count)}] control]
  }

  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double([um $pitch])))}]
  set lines   [expr {int(ceil(([$core yMax] - [$core yMin]) / double([um $pitch])))}]
  set dx [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set dy [expr {([$core yMax] - [$core yMin]) / double($lines)}]
  set half [expr {$pitch / 2.0 * [um 1]}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set gx [expr {[$core xMin] + ($i + 0.5) * $dx}]
      set gy [expr {[$core yMin] + ($j + 0.5) * $dy}]
      if {[nearest_distance $gx $gy $sites] < [um $reach]} continue
      set best ""
      set best_distance $half
      foreach sample $samples {
        lassign $sample sx sy
        set distance [expr {hypot($sx - $gx, $sy - $gy)}]
        if {$distance < $best_distance} {
          set best $sample
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        lappend sites [list {*}$best grid]
      }
    }
  }

  set limit [um $reach]
  foreach sample $samples {
    lassign $sample sx sy
    if {[nearest_distance $sx $sy $sites] > $limit} {
      lappend sites [list $sx $sy cover]
    }
  }
  return $sites
}

# One module at a site. Its cells start in two rows at the site, and the
# legalizer moves them and their neighbours apart.
proc insert_spare_module {index site cells ties clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $site x y
  set prefix [format "spare_%03d" $index]
  set row_height [um 3.78]

  set group "NULL"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }

  set offset 0
  set line 0
  set made {}
  foreach {suffix master} [concat $cells {*}[lmap {suffix master pin loads} $ties { list $suffix $master }]] {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set width [[$inst getMaster] getWidth]
    incr offset $width
    if {$offset > [um 28]} {
      set offset 0
      incr line
    }
    dict set made $suffix $inst
  }

  foreach {suffix master pin loads} $ties {
    set net [odb::dbNet_create $block ${prefix}_${suffix}_net]
    [[dict get $made $suffix] findITerm $pin] connect $net
    foreach load $loads {
      lassign [split $load /] cell input
      [[dict get $made $cell] findITerm $input] connect $net
    }
  }
  [[dict get $made flop] findITerm CLK] connect $clock_net

  dict for {suffix inst} $made {
    if {$suffix ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  return [dict values $made]
}

proc insert_spares {} {
  global spare_reach spare_control_reach spare_sample_step spare_control_units spare_control_skip
  global spare_cells spare_ties
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]

  set sites [spare_sites $spare_reach $spare_control_reach $spare_sample_step \
    $spare_control_units $spare_control_skip]
  set index 0
  set count 0
  set kinds {grid 0 cover 0 control 0}
  foreach site $sites {
    incr count [llength [insert_spare_module $index $site $spare_cells $spare_ties $clock_net]]
    dict incr kinds [lindex $site 2]
    incr index
  }
  puts [format "spares: %d modules (%d grid, %d cover, %d control), %d cells" \
    $index [dict get $kinds grid] [dict get $kinds cover] [dict get $kinds control] $count]
  return $sites
}

# Site table for the record and the picture
proc write_spare_sites {file sites} {
  set out [open $file w]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach site $sites {
    lassign $site x y kind
    puts $out [format "spare_%03d\t%.2f\t%.2f\t%s" $index [expr {$x / double($scale)}] \
      [expr {$y / double($scale)}] $kind]
    incr index
  }
  close $out
}
