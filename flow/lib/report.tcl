# Stage reports: size, cells by unit and threshold voltage, timing

proc report_write {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}

proc report_is_physical_only {master} {
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Die, core and utilization (cells, taps and macros over the core), SRAMs
proc report_floorplan {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
  set cells 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  set text ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      append text [format "  %-56s %-20s %-3s %8.3f %8.3f %s\n" [$inst getName] [$master getName] \
        [$inst getOrient] [flow_microns [$box xMin]] [flow_microns [$box yMin]] [$inst getPlacementStatus]]
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[string match TAPCELL* [$master getName]]} {
        incr taps
      } else {
        incr cells
      }
    }
  }
  set header [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)\n" \
    [flow_microns [$die dx]] [flow_microns [$die dy]] [flow_microns [$core dx]] [flow_microns [$core dy]] $core_area]
  append header [format "cells %d, taps %d, cell area %.1f um2, SRAM area %.1f um2\n" $cells $taps $cell_area $macro_area]
  append header [format "utilization %.1f%% (cells, taps and SRAMs over the core)\n" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  append header "rows [llength [$block getRows]], ports [llength [$block getBTerms]]\n"
  append header "SRAMs (instance, master, orientation, lower left in um, status):\n"
  report_write $file $header$text
}

# Cells by unit: the first level of each instance name, taps and fill aside
proc report_units {file} {
  set block [ord::get_db_block]
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[report_is_physical_only $master]} {
      continue
    }
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  }
  set text [format "%-24s %8s %10s\n" unit cells area_um2]
  set total 0
  set total_area 0.0
  foreach unit [lsort [dict keys $counts]] {
    append text [format "%-24s %8d %10.1f\n" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
  }
  append text [format "%-24s %8d %10.1f\n" total $total $total_area]
  report_write $file $text
}

# Threshold-voltage mix of the logic cells
proc report_vt {file} {
  set block [ord::get_db_block]
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [report_is_physical_only $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    incr total
  }
  set text ""
  foreach {vt name} {L LVT R RVT SL SLVT} {
    append text [format "%-5s %7d %5.1f%%\n" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  report_write $file $text
}

# Setup and hold at the loaded corner, the worst paths and the design rules
proc report_stage_timing {stage {paths 20}} {
  set file [flow_report_file $stage.timing.txt]
  set text [format "setup WNS %.1f ps, TNS %.1f ps\n" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  append text [format "hold WNS %.1f ps, TNS %.1f ps\n" [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  report_write $file $text
  sta::with_output_to_variable detail [list report_stage_paths $paths]
  set channel [open $file a]
  puts $channel $detail
  close $channel
}

proc report_stage_paths {paths} {
  report_checks -path_delay max -group_path_count $paths -format end
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
