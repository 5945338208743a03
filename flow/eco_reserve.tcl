# ---------------------------------------------------------------------------
# eco_reserve.tcl  Check reserve ECO on a routed release 1.0 layout
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

# The edit is placed and routed by the tool's own steps for small edits.
foreach hook {ECO_OPEN_TCL ECO_ROUTE_TCL POST_DETAIL_ROUTE_TCL} {
  if {[step_args $hook] eq ""} {
    error "eco: $hook names no script"
  }
}

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
source $build/eco/edits.tcl

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every cell of the start layout is locked, fill aside, so that only the new
# cells are placed and the fill under them gives way.
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Registers by their RTL name, without escapes and the suffix that
# synthesis adds
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}

# Timing of the start layout on its extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco/start.spef
read_corner_parasitics $build/eco/start.spef
report_stage_timing eco_start

# The edits below change nets, whose extracted wires no longer hold, so the
# session works on estimates from the global routes until the edit is
# routed. A diode that the detailed router adds is missing from its net's
# global route, which the session refuses, so the global routes are made
# again first. The detailed wires stay as they are.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
run_hook ECO_OPEN_TCL

# ---------------------------------------------------------------------------
# New cells and nets
# ---------------------------------------------------------------------------
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The net in the start layout, or a new one, that a reference names
proc resolve {reference} {
  global registers
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net  { return [eco_net $first] }
    reg  { return [output_net [[dict get $registers $first] findITerm Q] "$first.eco_q"] }
    pin  {
      set inst [$block findInst [regsub -all {[][]} $first {\\&}]]
      return [output_net [$inst findITerm $second] "$first.eco_$second"]
    }
    port {
      set bterm [$block findBTerm $first]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
        $bterm connect $net
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

set added {}
set siblings {}
foreach flop $eco_flops {
  lassign $flop name master sibling
  set inst [odb::dbInst_create $block [$db findMaster $master] [regsub -all {[][]} $name {\\&}]]
  dict set siblings $inst [dict get $registers $sibling]
  dict set registers [register_name $name] $inst
  lappend added $inst
}
foreach cell $eco_cells {
  lassign $cell name master
  lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}

# Changed registers leave their old next-state net.
set released {}
foreach name $eco_changed {
  set pin [[dict get $registers $name] findITerm D]
  lappend released [$pin getNet]
  $pin disconnect
}

foreach connection $eco_connections {
  lassign $connection name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [dict get $registers [register_name $name]]
  }
  [$inst findITerm $pin] connect [resolve $reference]
}

# ---------------------------------------------------------------------------
# Gates left without load
# ---------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set released [lmap net $released { $net getName }]
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [loads $net]} continue
  set driver [driver_of $net]
  if {$driver ne "" && [[$driver getMaster] getType] eq "CORE"
      && ![string match sg13g2_sdfrbpq_* [[$driver getMaster] getName]]
      && ![string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
    set unused 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
        set unused 0
      }
    }
    if {$unused} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend released [[$iterm getNet] getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# First places of the new cells
# ---------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells it connects
# to, in rounds until every new cell has a place.
proc neighbours_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set unplaced $added
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbours_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] new cells have no placed neighbour"
  }
  set unplaced $left
}

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ---------------------------------------------------------------------------
# A new register takes each of these from the buffer tree that feeds the
# same pin of its sibling, at the nearest net of that tree which drives such
# pins, has the same polarity and a load to spare under the cells' fanout
# limit. Where the nearest such net is full and the next one with room lies
# farther than the reach below, the full net's driver, a buffer, inverter or
# tie cell, is cloned beside the new register onto the net ahead of it.
set max_fanout 8
set tap_reach  50.0
set trees       {}
set clones      {}
set clone_count 0

proc buffer_kind {inst} {
  if {[regexp {^sg13g2_(buf|inv|tiehi|tielo)(_[0-9]+)?$} [[$inst getMaster] getName] - kind]} {
    return $kind
  }
  return ""
}

# Root of a net's buffer tree and the inversions on the way
proc tree_source {net} {
  set parity 0
  while {[set driver [driver_of $net]] ne "" && [buffer_kind $driver] in {buf inv}} {
    if {[buffer_kind $driver] eq "inv"} {
      set parity [expr {!$parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
  list $net $parity
}

# Every net of the tree below a root, with its polarity
proc tree_nets {root} {
  global trees
  set key [$root getName]
  if {![dict exists $trees $key]} {
    set found [list [list $root 0]]
    for {set index 0} {$index < [llength $found]} {incr index} {
      lassign [lindex $found $index] net parity
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [buffer_kind $inst] ni {buf inv}} continue
        set flip [expr {[buffer_kind $inst] eq "inv" ? !$parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [list [$output getNet] $flip]
          }
        }
      }
    }
    dict set trees $key $found
  }
  dict get $trees $key
}

proc drives_pin {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
  }
  return 0
}

proc net_distance {net x y} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return Inf
  }
  lassign [$driver getLocation] dx dy
  expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}
}

# A copy of a net's driver beside (x, y), onto a net with room ahead of it
proc clone_driver {net x y} {
  global clones added max_fanout clone_count
  set block [ord::get_db_block]
  set driver [driver_of $net]
  if {$driver eq "" || [buffer_kind $driver] eq ""} {
    error "eco: [$net getName] is full and has no buffer, inverter or tie cell to clone"
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "eco_tap_$clone_count"]
  set output [odb::dbNet_create $block "eco_tap_net_$clone_count"]
  incr clone_count
  $output setSigType [$net getSigType]
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      set parent [[$driver findITerm A] getNet]
      if {[loads $parent] >= $max_fanout} {
        set parent [clone_driver $parent $x $y]
      }
      $iterm connect $parent
    }
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend added $clone
  lappend clones $clone
  return $output
}

proc tap {inst pin twin} {
  global trees max_fanout tap_reach
  lassign [$inst getLocation] x y
  lassign [tree_source [[$twin findITerm $pin] getNet]] root parity
  set wanted [lindex [lsearch -inline -index 0 [tree_nets $root] [[$twin findITerm $pin] getNet]] 1]
  set nearest ""
  set nearest_distance Inf
  set open ""
  set open_distance Inf
  foreach entry [tree_nets $root] {
    lassign $entry net polarity
    if {$polarity != $wanted || ![drives_pin $net $pin]} continue
    set distance [net_distance $net $x $y]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[loads $net] < $max_fanout && $distance < $open_distance} {
      set open $net
      set open_distance $distance
    }
  }
  if {$open ne "" && $open_distance <= $nearest_distance + $tap_reach} {
    return $open
  }
  if {$nearest eq ""} {
    error "eco: no net of the tree of [$root getName] drives a $pin pin, for [$inst getName]"
  }
  set output [clone_driver $nearest $x $y]
  dict lappend trees [$root getName] [list $output $wanted]
  return $output
}

dict for {inst twin} $siblings {
  foreach pin {CLK RESET_B SCE} {
    set net [tap $inst $pin $twin]
    [$inst findITerm $pin] connect $net
  }
}

# Each clone stands amid the registers it drives.
foreach clone $clones {
  set x 0
  set y 0
  set count 0
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
}
puts "eco: [llength $clones] clock, reset and scan enable buffers cloned"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# New registers of one unit join the chain of their clock at the link
# nearest to them, between two registers of that chain.
set groups {}
foreach flop $eco_flops {
  set inst [dict get $registers [register_name [lindex $flop 0]]]
  dict lappend groups [lindex [split [lindex $flop 0] .] 0] $inst
}

dict for {unit members} $groups {
  set clock [clock_port [[[lindex $members 0] findITerm CLK] getNet]]
  set cx 0.0
  set cy 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set cx [expr {$cx + $x / [llength $members]}]
    set cy [expr {$cy + $y / [llength $members]}]
  }

  set best ""
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || $inst in $members} continue
    set link [[$inst findITerm SCD] getNet]
    if {$link eq "NULL"} continue
    set source [driver_of $link]
    if {$source eq "" || ![string match sg13g2_sdfrbpq_* [[$source getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set link [[$best findITerm SCD] getNet]

  # Nearest neighbour order from the link's source
  set order {}
  set remaining $members
  lassign [[driver_of $link] getLocation] x y
  while {[llength $remaining]} {
    set nearest 0
    set nearest_distance Inf
    set index 0
    foreach inst $remaining {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set inst [lindex $remaining $nearest]
    lassign [$inst getLocation] x y
    lappend order $inst
    set remaining [lreplace $remaining $nearest $nearest]
  }

  set previous $link
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $previous
  puts "eco: [llength $order] $unit registers join the $clock chain ahead of [$best getName]"
}

puts "eco: [llength $added] cells added, [llength $removed] removed"
set file [open $build/eco/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# ---------------------------------------------------------------------------
# Placement and routing of the edit
# ---------------------------------------------------------------------------
# The crossing exceptions name registers, new ones among them.
read_sdc constraints/rsdec_crossings.sdc

# Repairs may add buffers, but leave the start cells as they are.
dict for {name status} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
global_connect
run_hook ECO_ROUTE_TCL
report_stage_timing eco_route

# Repair on extracted wires
run_hook POST_DETAIL_ROUTE_TCL

# That repair reads the nominal extraction, so the limits and setup that the
# corners' wires break are repaired on those, and routed again. Hold is left
# to the repair above, since padding to the margin again took 58 buffers, over
# the ECO's size bound.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco/routed.spef
read_corner_parasitics $build/eco/routed.spef
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/6_final_drc.rpt

# Fill, and the start cells back to their own status
filler_placement $fill_cells
global_connect
dict for {name status} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement

# The database is written before extraction, which drops the router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# Final timing on extracted parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $build/6_final.spef
read_corner_parasitics $build/6_final.spef
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  > $build/reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $build/reports/6_final_hold.rpt
report_clock_skew > $build/reports/6_final_skew.rpt
check_antennas -report_file $build/reports/6_final_antennas.rpt
report_design_area
report_stage_timing final
