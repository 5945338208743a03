# ---------------------------------------------------------------------------
# eco2.tcl  ECO 2 in metal on a spares level's routed layout
# ---------------------------------------------------------------------------

source flow/setup.tcl

foreach hook {ECO_OPEN_TCL ECO_ROUTE_TCL} {
  if {[step_args $hook] eq ""} {
    error "eco2: $hook names no script"
  }
}

read_db $::env(ECO2_START_DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $::env(ECO2_NETS)

set block [ord::get_db_block]
file mkdir $build/eco2

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every cell is locked, fill and decap included, so that nothing moves and
# the edit lands in metal and vias only.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco2/start.spef
read_corner_parasitics $build/eco2/start.spef
report_stage_timing eco2_start

# ---------------------------------------------------------------------------
# Nets and registers of the change
# ---------------------------------------------------------------------------
# A register by its RTL name, without the escapes and the suffix that
# synthesis adds
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} {
    error "eco2: no net $name"
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: [$net getName] has no driver"
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Nets ahead of a cell's inputs, through buffers and inverter pairs
proc sources {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set inverted 0
    while {[regexp {^sg13g2_(buf|inv)_} [[[driver $net] getMaster] getName] - kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[[driver $net] findITerm A] getNet]
    }
    lappend nets [expr {$inverted ? "![$net getName]" : [$net getName]}]
  }
  return $nets
}

# The gate behind a net, through buffers
proc gate {net} {
  set inst [driver $net]
  while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

proc require {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco2: $text"
  }
}

set event    [[[register u_output.codeword_event] findITerm Q] getNet]
set decoded  [[[register {u_output.codeword_status[0]}] findITerm Q] getNet]
set framing  [[[register {u_output.codeword_status[1]}] findITerm Q] getNet]
set write_q  [[[register u_apb.write_q] findITerm Q] getNet]
set rdata_12 [register {u_apb.apb_rdata[12]}]

set increment [net $failed_increment]
set select    [net $id_select]
require {[lsort [sources [driver $increment]]] eq [lsort [list [$event getName] [$decoded getName]]]} \
  "$failed_increment is not driven from codeword_event and codeword_status\[0\]"
set select_gate [gate $select]
require {[$write_q getName] in [sources $select_gate] || "![$write_q getName]" in [sources $select_gate]} \
  "$id_select is not driven from write_q"

# ---------------------------------------------------------------------------
# Spare modules
# ---------------------------------------------------------------------------
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The module whose flop lies nearest to a point, among those not yet used
proc nearest_module {point used} {
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_flop$} [$inst getName] - module] || $module in $used} continue
    lassign [$inst getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $best_distance} {
      set best $module
      set best_distance $distance
    }
  }
  puts [format "eco2: %s at %.1f um" $best [expr {$best_distance / 1000.0}]]
  return $best
}

# Spares are dont_touch, which also bars new connections, so a spare is
# released for its edit and kept again after it.
proc spare_pin {module cell pin} {
  global released
  set inst [[ord::get_db_block] findInst ${module}_$cell]
  if {$inst eq "NULL"} {
    error "eco2: no spare ${module}_$cell"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
  $inst findITerm $pin
}

# A spare input leaves its tie for a net of the design.
proc take_input {module cell pin net} {
  global touched
  set iterm [spare_pin $module $cell $pin]
  set tie [$iterm getNet]
  require {$tie ne "NULL" && [string match ${module}_tie_* [$tie getName]]} "${module}_$cell/$pin is not tied"
  $iterm disconnect
  $iterm connect $net
  lappend touched [$tie getName] [$net getName]
}

proc write_touched {change} {
  global build touched
  set file [open $build/eco2/touched_$change.txt w]
  puts $file [join [lsort -unique $touched] \n]
  close $file
}

proc new_net {name} {
  global touched
  lappend touched $name
  odb::dbNet_create [ord::get_db_block] $name
}

# The edit is routed by the tool's own steps for small edits. The new
# routes keep to Metal2 to Metal4, so that Via4 and Metal5 do not change.
# Held to Metal2 and Metal3, the base revision's routes pushed three
# neighbours aside, against one with Metal4. The router keeps the old wires
# of the nets that change where it can, and joins new loads to them. Those
# wires reach Metal4, and Metal5 for the ID select of the final revision; a
# join on Metal5 would need a Via4, which the mask check and sign-off's
# frozen check refuse.
set_routing_layers -signal Metal2-Metal4
estimate_parasitics -global_routing
run_hook ECO_OPEN_TCL
set touched {}
set released {}

# ---------------------------------------------------------------------------
# FAILED leaves out codewords with a framing error
# ---------------------------------------------------------------------------
set counter_pins [loads $increment]
set module_failed [nearest_module [centre [concat [lmap pin $counter_pins { $pin getInst }] \
  [list [driver $framing]]]] {}]

set framing_low [new_net eco2_framing_low]
set failed_next [new_net eco2_failed_increment]
foreach pin $counter_pins {
  $pin disconnect
  $pin connect $failed_next
}
take_input $module_failed inv_0 A $framing
[spare_pin $module_failed inv_0 Y] connect $framing_low
take_input $module_failed and2 A $increment
take_input $module_failed and2 B $framing_low
[spare_pin $module_failed and2 X] connect $failed_next
lappend touched [$increment getName] [$framing getName]
write_touched failed
set touched_failed $touched
set touched {}

# ---------------------------------------------------------------------------
# ID reads metal revision 1
# ---------------------------------------------------------------------------
# Bit 12 of the read data register also loads when the ID read that sets
# bit 3 is answered.
set data_pin [$rdata_12 findITerm D]
set data_old [$data_pin getNet]
set module_id [nearest_module [centre [list $rdata_12 [driver $select] [driver $data_old]]] \
  [list $module_failed]]

set data_next [new_net eco2_rdata_12_next]
$data_pin disconnect
$data_pin connect $data_next
take_input $module_id or2 A $data_old
take_input $module_id or2 B $select
[spare_pin $module_id or2 X] connect $data_next
lappend touched [$data_old getName] [$select getName]
write_touched id

foreach inst $released {
  $inst setDoNotTouch 1
}

set touched [lsort -unique [concat $touched_failed $touched]]
set file [open $build/eco2/touched.txt w]
puts $file [join $touched \n]
close $file
puts "eco2: modules $module_failed and $module_id, [llength $touched] nets touched"

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------
run_hook ECO_ROUTE_TCL
report_stage_timing eco2_route
check_antennas -report_file $build/reports/6_final_antennas_eco2.rpt

# Start status back on every cell
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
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
foreach corner {slow fast} {
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  report_checks -corner $corner -path_delay $delay -through [get_nets $touched] -format end \
    -group_path_count 20 > $build/reports/6_final_eco2_$corner.rpt
}
report_clock_skew > $build/reports/6_final_skew.rpt
check_antennas -report_file $build/reports/6_final_antennas.rpt
report_design_area
report_stage_timing final
