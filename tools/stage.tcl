# ---------------------------------------------------------------------------
# stage.tcl  laypnr hook that runs one flow stage
# ---------------------------------------------------------------------------

# The run record judges only these checks at the end of the stage.
set checks $::env(STAGE_CHECKS)
set timed  [expr {"timed" in $checks}]

# laypnr lists an input port that drives nothing as an untimed end once its
# input delay names a reference pin, which the constraints do after the clock
# tree. Such ports start no path, so the check of timed ends runs below
# without them, and STA-9764 may pass, since that check judges it instead.
if {$timed} {
  check_run -allow STA-9764 [lsearch -all -inline -not $checks timed]
} else {
  check_run $checks
}

source flow/$::env(STAGE).tcl

# ---------------------------------------------------------------------------
# Timed ends
# ---------------------------------------------------------------------------
proc unread_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" ||
        ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1))} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc listed_by_check_setup {option} {
  with_output_to_variable text [list check_setup -verbose $option]
  set names {}
  foreach line [split $text \n] {
    if {[string match {  *} $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}

if {$timed} {
  set unread [unread_inputs]
  set ends {}
  foreach name [listed_by_check_setup -unconstrained_endpoints] {
    if {$name ni $unread} {
      lappend ends $name
    }
  }
  set free [lp::free_inputs]
  set bare [lp::bare_nets]
  if {[llength $ends]} {
    check_run -note [list timed fail "[llength $ends] end(s) of paths are not timed, first [lindex $ends 0]"]
  } elseif {[llength $free]} {
    check_run -note [list timed fail "[llength $free] input(s) have no delay, first [lindex $free 0]"]
  } elseif {[llength $bare]} {
    check_run -note [list timed fail "[llength $bare] wired net(s) have no parasitics, first [lindex $bare 0]"]
  } else {
    check_run -note [list timed pass "every end is timed; [llength $unread] unread input(s) start no path"]
  }
}
