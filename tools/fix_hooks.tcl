# Fix-stage hooks that use laypnr's own commands, sourced by
# flow/zc_top/fix.tcl

# flow_marker_nets: the markers that laypnr's detailed router finds on the
# routed wires as they are, written to report, and the signal nets on them,
# one name each, sorted. detailed_route -check_only routes nothing. Each
# marker of the report names its nets as "srcs: net:NAME ...".

proc flow_marker_nets {report} {
  detailed_route -check_only -output_drc $report
  set names [dict create]
  set markers 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      incr markers
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $fh
  return [list $markers [lsort [dict keys $names]]]
}
