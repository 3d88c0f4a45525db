# Route-stage hooks that use laypnr's own commands, sourced by
# flow/zc_top/route.tcl
#
# flow_open_nets: the nets that laypnr's check_wiring reports open by metal
# alone, one name each, sorted. check_wiring prints one line per fault,
# "Open NET LAYER (X, Y)" for an open net; the other kinds (DeadEnd, Loop)
# are left out here.

proc flow_open_nets {} {
  tee -variable wiring -quiet {check_wiring -verbose}
  set names {}
  foreach line [split $wiring \n] {
    if {[regexp {^Open (\S+) } $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# flow_trial_begin and flow_trial_end: a step that the route stage may take
# back, wiring and all, through laypnr's begin_trial and end_trial. keep is 1
# to keep what was done since the trial began, 0 to undo it.

proc flow_trial_begin {} {
  begin_trial
}

proc flow_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
