# ---------------------------------------------------------------------------
# rings.tcl  Memory capture registers and planned skew
# ---------------------------------------------------------------------------

proc macro_of {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro in $wrapper"
}

# Registers that a macro's read data reaches through buffers and inverters only
proc capture_registers {macro} {
  set registers {}
  set nets {}
  foreach pin [$macro getITerms] {
    if {[string match *_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      } elseif {[[$load getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Buffers on the read data
# Synthesis puts inverter pairs between some read data pins and their
# capture registers. With the registers at the pins they only add delay to
# the tightest path of the design, so each chain of single-load buffers and
# inverter pairs is taken out.
proc bypass_read_buffers {wrappers} {
  set removed 0
  foreach wrapper $wrappers {
    set macro [macro_of $wrapper]
    foreach pin [$macro getITerms] {
      if {![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      set source [$pin getNet]
      set chain {}
      set inversions 0
      set net $source
      while 1 {
        set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          set net [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          set net [[$inst findITerm Y] getNet]
          incr inversions
        } else {
          if {[llength $chain] && $inversions % 2 == 0 && [[$load getMTerm] getName] eq "D"} {
            $load disconnect
            $load connect $source
            foreach cell $chain {
              set out [lindex [lmap term [$cell getITerms] { if {[$term isOutputSignal]} { $term getNet } else continue }] 0]
              odb::dbInst_destroy $cell
              odb::dbNet_destroy $out
              incr removed
            }
          }
          break
        }
        lappend chain $inst
      }
    }
  }
  puts "place: $removed buffers and inverters taken off the read data"
}

# Constant nets
# Timing-driven placement buffers long tie nets like any other net, which
# leaves trees of buffers and inverters on constants. Each load of such a
# tree gets a tie cell of its own, and the tree is taken out.
proc retie_constant_nets {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ties  [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
  set pins  [dict create 1 L_HI 0 L_LO]
  set count 0
  set removed 0
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend found $inst
    }
  }
  foreach tie $found {
    set master [[$tie getMaster] getName]
    set value [expr {$master eq "sg13g2_tiehi"}]
    set out [[$tie findITerm [dict get $pins $value]] getNet]
    if {$out eq "NULL"} continue
    set stack [list [list $out $value]]
    set chain {}
    set ends {}
    while {[llength $stack]} {
      set stack [lassign $stack item]
      lassign $item net level
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $name] && ![$inst isDoNotTouch]} {
          lappend chain $inst
          lappend stack [list [[$inst findITerm X] getNet] $level]
        } elseif {[string match sg13g2_inv_* $name] && ![$inst isDoNotTouch]} {
          lappend chain $inst
          lappend stack [list [[$inst findITerm Y] getNet] [expr {!$level}]]
        } else {
          lappend ends [list $load $level]
        }
      }
    }
    if {![llength $chain]} continue
    foreach end $ends {
      lassign $end load level
      set inst [$load getInst]
      set name "tie_[incr count]"
      set cell [odb::dbInst_create $block [dict get $ties $level] $name]
      set net  [odb::dbNet_create $block "${name}_net"]
      [$cell findITerm [dict get $pins $level]] connect $net
      $load disconnect
      $load connect $net
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    foreach inst $chain {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          odb::dbNet_destroy [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "place: $count tie cells for $removed buffers and inverters on constants"
}

# Scan enable tree
# Repair of a constant port net splits its loads by count and not by place:
# on the final grade one sg13g2_buf_1 drove scan enables 1,900 um apart.
# The tree is built here instead, level by level, from groups of eight pins
# or buffers that lie next to each other along a Hilbert curve.
proc hilbert {order x y} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc build_port_tree {name fanout masters} {
  build_net_tree [[[ord::get_db_block] findBTerm $name] getNet] $name $fanout $masters
}

proc build_net_tree {source name fanout masters} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set scale [expr {1023.0 / max([$die dx], [$die dy])}]

  # Placement's own buffers and inverter pairs come out first.
  set chain {}
  set ends {}
  set stack [list [list $source 0]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net inverted
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend chain $inst
        lappend stack [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend chain $inst
        lappend stack [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {$inverted} {
        error "$name reaches [$inst getName] inverted"
      } else {
        lappend ends $load
      }
    }
  }
  foreach load $ends {
    $load disconnect
    $load connect $source
  }
  foreach inst $chain {
    set out [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { $term getNet } else continue }] 0]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }

  set loads {}
  foreach load $ends {
    lassign [$load getAvgXY] - x y
    lappend loads [list $load $x $y]
  }
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set order [lsort -integer -index 3 [lmap load $loads {
      lassign $load pin x y
      list $pin $x $y [hilbert 10 [expr {int($x * $scale)}] [expr {int($y * $scale)}]]
    }]]
    set next {}
    for {set first 0} {$first < [llength $order]} {incr first $fanout} {
      set group [lrange $order $first [expr {$first + $fanout - 1}]]
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      set buffer [odb::dbInst_create $block $master "${name}_tree_[incr count]"]
      set net [odb::dbNet_create $block "${name}_tree_net_$count"]
      [$buffer findITerm X] connect $net
      foreach load $group {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $net
      }
      [$buffer findITerm A] connect $source
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr level
  }
  puts "place: [llength $chain] buffers and inverters on $name replaced by $count buffers in $level levels"
}

# Memory capture registers
# Each macro's capture registers are set in the channel at its pin edge,
# opposite their read data pins, and held there through the incremental
# placement. Left to the placer, they spread up to 400 um from the macro,
# and the read path, which has about 0.1 ns for its wire, got buffers.
proc pin_capture_registers {wrappers clearance} {
  set block [ord::get_db_block]
  set pinned {}
  foreach wrapper $wrappers {
    set macro [macro_of $wrapper]
    set box [$macro getBBox]
    set south [expr {[$macro getOrient] eq "R0"}]
    foreach inst [capture_registers $macro] {
      set data [[$inst findITerm D] getNet]
      foreach pin [$data getITerms] {
        if {[$pin getInst] eq $macro} {
          set pin_x [[$pin getBBox] xMin]
        }
      }
      if {![info exists pin_x]} {
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set height [[$inst getMaster] getHeight]
      set y [expr {$south ? [$box yMin] - [ord::microns_to_dbu $clearance] - $height \
                          : [$box yMax] + [ord::microns_to_dbu $clearance]}]
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus LOCKED
      lappend pinned $inst
      unset pin_x
    }
  }
  puts "place: [llength $pinned] capture registers set at their macros"
  return $pinned
}

# Planned skew
# Each data macro's 32 capture registers move from the balanced tree to
# four leaf buffers of their own. A skew buffer feeds those leaves from the
# net at the macro's read clock pin, so that the registers are clocked a
# set delay after the macro. Its size is the one whose slow-corner skew on
# estimated wires lies closest to the target.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

# Mean of the registers' clock arrivals less the macro's, slow corner
proc ring_skew {ring registers} {
  set macro [sta::get_property [get_pins [[macro_of $ring] getName]/B_CLK] arrival_max_rise]
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [sta::get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $macro}]
  }
  expr {$sum / [llength $registers]}
}

proc plan_ring_skew {rings target sizes leaf_master leaf_size} {
  set block [ord::get_db_block]
  set plan {}
  foreach ring $rings {
    set macro     [macro_of $ring]
    set macro_net [[$macro findITerm B_CLK] getNet]
    set registers [capture_registers $macro]
    if {[llength $registers] != 32} {
      error "expected 32 capture registers in $ring, found [llength $registers]"
    }

    # Leaves by position along the macro's pin edge
    set registers [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $registers]
    set skew_net [new_net ${ring}_skew_clk]
    set leaves {}
    for {set index 0} {$index * $leaf_size < [llength $registers]} {incr index} {
      set group [lrange $registers [expr {$index * $leaf_size}] [expr {($index + 1) * $leaf_size - 1}]]
      set leaf_net [new_net ${ring}_skew_clk_${index}]
      foreach inst $group {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
      }
      lappend leaves [new_buffer ${ring}_skew_leaf_${index} $leaf_master $skew_net $leaf_net {*}[centre $group]]
    }
    set driver [new_buffer ${ring}_skew_root [lindex $sizes 0] $macro_net $skew_net {*}[centre $leaves]]

    # Taps at the macro's clock net and one level up the tree
    set taps [list $macro_net]
    set upper [[[$macro_net getFirstOutput] getInst] findITerm A]
    if {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
      lappend taps [$upper getNet]
    }
    lappend plan $ring $driver $registers $taps
  }

  # Skew buffer tap and size by ring
  foreach {ring driver registers taps} $plan {
    set best {}
    set input [$driver findITerm A]
    foreach tap $taps {
      $input disconnect
      $input connect $tap
      foreach size $sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set skew [ring_skew $ring $registers]
        if {$best eq "" || abs($skew - $target) < abs([lindex $best 2] - $target)} {
          set best [list $tap $size $skew]
        }
      }
    }
    lassign $best tap size skew
    $input disconnect
    $input connect $tap
    $driver swapMaster [[ord::get_db] findMaster $size]
    puts [format "cts: %s capture registers %.3f ns after the macro, skew buffer %s on %s" \
      $ring $skew $size [$tap getName]]
  }
  estimate_parasitics -placement
}
