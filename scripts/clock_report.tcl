# ---------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals of one corner, by clock
# ---------------------------------------------------------------------------

# One corner a session, so that every arrival belongs to that corner's
# libraries and parasitics.
set corner $::env(CORNER)
set table  $::env(TABLE)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF)
source $::env(RC_SCRIPT)

# Port budgets count from the tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[routed_nets] > 0} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set parasitics "extracted from wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Late rising arrival at a clock pin, or nothing where no clock arrives
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return {}
  }
  return $arrival
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return $names
}

# Register clock pins by clock
set registers [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  dict set registers $name {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival ne {}} {
      dict lappend registers $name [list [get_full_name $pin] $arrival]
    }
  }
}

# Memory clock pins by clock; tied test clocks carry no arrival
set memories [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq {}} continue
    foreach clock [pin_clocks $pin] {
      dict lappend memories $clock [list [get_full_name $pin] $arrival]
    }
  }
}

# Registers on port paths: ends of paths from inputs, starts of paths to outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
# The clock pin of the register that owns a path's start or end
proc register_clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
    return {}
  }
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  return {}
}

set port_pins [dict create]
set port_paths [concat \
  [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
     -endpoint_path_count 1 -unique_paths_to_endpoint] \
  [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
     -endpoint_path_count 1 -unique_paths_to_endpoint]]
foreach path $port_paths {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set pin [register_clock_pin $end]
    if {$pin ne {}} {
      dict set port_pins $pin 1
    }
  }
}

# ---------------------------------------------------------------------------
# Table rows
# ---------------------------------------------------------------------------
proc spread {entries} {
  set values [lmap entry $entries { lindex $entry 1 }]
  if {[llength $values] == 0} {
    return {0 - - - -}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set out [open $table a]
dict for {clock entries} $registers {
  lassign [spread $entries] count earliest mean latest skew
  set memory_entries [expr {[dict exists $memories $clock] ? [dict get $memories $clock] : {}}]
  lassign [spread $memory_entries] memory_count memory_earliest - memory_latest -

  # Port registers against the mean of all registers of the clock
  set offsets {}
  foreach entry $entries {
    if {[dict exists $port_pins [lindex $entry 0]]} {
      lappend offsets [list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]]
    }
  }
  lassign [spread $offsets] port_count port_earliest - port_latest -

  puts $out [join [list $clock $corner $count $earliest $mean $latest $skew \
    $memory_count $memory_earliest $memory_latest $port_count $port_earliest $port_latest \
    $parasitics] \t]
  puts [format "clock_report: %s %s %d registers, %d memory pins, %d port registers, %s" \
    $clock $corner $count $memory_count $port_count $parasitics]
}
close $out
