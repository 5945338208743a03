# ---------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Replacement, after the floorplan
# ---------------------------------------------------------------------------
# Every flop becomes a scan flop of the same name and connections, with its
# scan enable on the scan_en port. The scan input stays open until the chains
# are stitched.
proc replace_scan_flops {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set scan   [$db findMaster sg13g2_sdfrbpq_1]
  set enable [[$block findBTerm scan_en] getNet]
  set count  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.replaced"
    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    incr count
  }
  puts "scan: $count flops replaced"
}

# ---------------------------------------------------------------------------
# Stitching, after global placement
# ---------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Splits {instance x y} entries into count groups by repeated halving along
# the longer side.
proc split_by_location {cells count} {
  if {$count == 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $cells]
  set first  [expr {$count / 2}]
  set cut    [expr {round([llength $cells] * $first / double($count))}]
  concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [split_by_location [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc stitch_scan_chains {} {
  global scan_chains sync_first_stage
  set block [ord::get_db_block]

  # Scan flops by clock domain, in whatever size placement left them
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] [list $inst $x $y]
  }

  set chain 0
  foreach {clock count} $scan_chains {
    foreach group [split_by_location [dict get $domains $clock] $count] {
      set scan_in  [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]

      # Nearest neighbour order from the scan input pin
      set x [[$scan_in getBBox] xCenter]
      set y [[$scan_in getBBox] yCenter]
      set order {}
      while {[llength $group]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach cell $group {
          set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $group $best] inst x y
        lappend order $inst
        set group [lreplace $group $best $best]
      }

      # A synchronizer's first stage may not drive the scan output port.
      set last [expr {[llength $order] - 1}]
      while {[string match $sync_first_stage [[lindex $order $last] getName]]} {
        incr last -1
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      # Chain connections
      set previous [$scan_in getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName].scan_q"]
        }
        set previous [$output getNet]
      }

      # The scan output port leaves its tie cell for the last flop.
      set tied [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      set loads [$tied getITerms]
      if {[llength [$tied getBTerms]] == 0 && [llength $loads] == 1 && [[lindex $loads 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $loads 0] getInst]
        odb::dbNet_destroy $tied
      }

      puts "scan: chain $chain on $clock, [llength $order] flops"
      incr chain
    }
  }
}
