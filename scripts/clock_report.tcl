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
# Memory capture registers
# ---------------------------------------------------------------------------
# Clock pins of the registers whose D a read data pin reaches through
# buffers and inverters only
proc capture_clock_pins {data_pin} {
  set found {}
  set seen [dict create]
  set nets [get_nets -of_objects $data_pin]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        foreach out [get_pins -of_objects $cell] {
          if {[get_property $out direction] eq "output"} {
            lappend nets {*}[get_nets -quiet -of_objects $out]
          }
        }
      } elseif {[get_property $load lib_pin_name] eq "D"} {
        foreach candidate [get_pins -of_objects $cell] {
          if {[get_property $candidate is_register_clock]} {
            lappend found [get_full_name $candidate]
          }
        }
      }
    }
  }
  return $found
}

# Capture registers of each macro's read port
set macro_rows {}
set capture_kind [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set clock_pins [dict create A_CLK - B_CLK -]
  set captures [dict create]
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set pin_name [get_property $pin lib_pin_name]
    if {[dict exists $clock_pins $pin_name]} {
      set arrival [late_arrival $pin]
      dict set clock_pins $pin_name [expr {$arrival eq {} ? "-" : $arrival}]
    } elseif {[string match *_DOUT* $pin_name]} {
      set port [lindex [split $pin_name _] 0]
      foreach clock_pin [capture_clock_pins $pin] {
        dict set captures $port $clock_pin 1
      }
    }
  }

  # Data rings against all other memories
  set kind [expr {[string match u_data_ring_* $macro] ? "data" : "memory"}]
  dict for {port pins} $captures {
    set arrivals {}
    set unclocked 0
    foreach clock_pin [dict keys $pins] {
      dict set capture_kind $clock_pin $kind
      set arrival [late_arrival [get_pins $clock_pin]]
      if {$arrival eq {}} {
        incr unclocked
      } else {
        lappend arrivals [list $clock_pin $arrival]
      }
    }
    lappend macro_rows [list $macro [[$inst getMaster] getName] $port $clock_pins $arrivals $unclocked]
  }
  if {![dict size $captures]} {
    lappend macro_rows [list $macro [[$inst getMaster] getName] - $clock_pins {} 0]
  }
}

# ---------------------------------------------------------------------------
# Sink groups of the core clock
# ---------------------------------------------------------------------------
set core_clock clk

proc ports_named {ports prefix} {
  set named {}
  foreach port $ports {
    if {[string match ${prefix}* [get_full_name $port]]} {
      lappend named $port
    }
  }
  return $named
}

# Ends of paths from in_* and starts of paths to out_*
set input_registers [dict create]
foreach path [find_timing_paths -from [ports_named $inputs in_] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [register_clock_pin [get_property $path endpoint]]
  if {$pin ne {}} {
    dict set input_registers $pin 1
  }
}
set output_registers [dict create]
foreach path [find_timing_paths -to [ports_named [all_outputs] out_] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [register_clock_pin [get_property $path startpoint]]
  if {$pin ne {}} {
    dict set output_registers $pin 1
  }
}

# A register in two groups is counted in the first.
set group_names {data_capture memory_capture memory_pins input_ports output_ports spare_flops other}
set groups [dict create]
foreach group $group_names {
  dict set groups $group {}
}
set shared 0
set core_entries [expr {[dict exists $registers $core_clock] ? [dict get $registers $core_clock] : {}}]
foreach entry $core_entries {
  set pin [lindex $entry 0]
  if {[string match {spare_[0-9][0-9][0-9]_flop/CLK} $pin]} {
    dict lappend groups spare_flops $entry
    continue
  }
  set matches {}
  if {[dict exists $capture_kind $pin]} {
    lappend matches [dict get $capture_kind $pin]_capture
  }
  if {[dict exists $input_registers $pin]} {
    lappend matches input_ports
  }
  if {[dict exists $output_registers $pin]} {
    lappend matches output_ports
  }
  if {[llength $matches] > 1} {
    incr shared
  }
  dict lappend groups [expr {[llength $matches] ? [lindex $matches 0] : "other"}] $entry
}
if {[dict exists $memories $core_clock]} {
  dict set groups memory_pins [dict get $memories $core_clock]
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

  puts $out [join [list clock $clock $corner $count $earliest $mean $latest $skew \
    $memory_count $memory_earliest $memory_latest $port_count $port_earliest $port_latest \
    $parasitics] \t]
  puts [format "clock_report: %s %s %d registers, %d memory pins, %d port registers, %s" \
    $clock $corner $count $memory_count $port_count $parasitics]
}

dict for {group entries} $groups {
  puts $out [join [concat group $core_clock $corner $group [spread $entries]] \t]
}
puts $out [join [list shared $core_clock $corner $shared] \t]

foreach row [lsort -index 0 $macro_rows] {
  lassign $row macro master port clock_pins arrivals unclocked
  lassign [spread $arrivals] count earliest mean latest -
  set read_pin [expr {$port eq "-" ? "-" : "${port}_CLK"}]
  set read_arrival [expr {$port eq "-" ? "-" : [dict get $clock_pins $read_pin]}]
  set offset [expr {$count && [string is double -strict $read_arrival] ? $mean - $read_arrival : "-"}]
  puts $out [join [list macro $corner $macro $master [dict get $clock_pins A_CLK] \
    [dict get $clock_pins B_CLK] $read_pin $count $unclocked $earliest $mean $latest $offset] \t]
}
puts $out [join [list end $corner] \t]
close $out
puts [format "clock_report: %s %d capture registers at %d macros, %d registers in two groups" \
  $corner [dict size $capture_kind] [llength $macro_rows] $shared]
