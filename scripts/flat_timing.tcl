# Flat timing of zc_top at one corner, with every slice as its own netlist and parasitics
#
# Run from the project's root by scripts/flat_timing.py, which sets the FLAT_*
# variables and reads the FLAT lines that this script prints.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/lib/platform.tcl

proc flat_error {text} {
  puts "FLAT ERROR: $text"
  exit 1
}

foreach name {FLAT_CORNER FLAT_CHECK FLAT_TOP FLAT_TOP_NETLIST FLAT_SLICE FLAT_SLICE_NETLIST FLAT_SLICE_SPEF
              FLAT_TOP_SDC FLAT_SLICE_SDC FLAT_TOP_TREE FLAT_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_error "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
                $::env(FLAT_TOP_SDC) $::env(FLAT_SLICE_SDC) {*}$top_spef] {
  if {![file isfile $path]} {
    flat_error "no file $path"
  }
}

# Views and netlists
foreach library [platform_libs $corner] {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design $::env(FLAT_TOP)

set slices [get_cells -filter "ref_name == $::env(FLAT_SLICE)" *]
if {![llength $slices]} {
  flat_error "$::env(FLAT_TOP) holds no instance of $::env(FLAT_SLICE)"
}
puts "FLAT slices [llength $slices]"
foreach slice $slices {
  puts "FLAT slice [get_full_name $slice]"
}

# Parasitics: the top's at the top, the slice's on each copy. The count of
# drivers without parasitics before and after the slices' files shows that
# every copy took its own.
proc unannotated_drivers {} {
  sta::with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    flat_error "unparsed annotation report: $text"
  }
  return $count
}

if {$top_spef ne ""} {
  read_spef $top_spef
  puts "FLAT top_parasitics $top_spef"
} else {
  puts "FLAT top_parasitics none"
}
set before [unannotated_drivers]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
set after [unannotated_drivers]
set slice_drivers [llength [get_pins -of_objects [get_cells [get_full_name [lindex $slices 0]]/*] -filter "direction == output"]]
puts "FLAT drivers_in_slice $slice_drivers"
puts "FLAT annotated_by_slices [expr {$before - $after}]"
puts "FLAT unannotated $after"
report_parasitic_annotation

# Constraints
#
# The top's SDC sets the clocks, ports and the top's own crossings. The
# slice's crossings are in the slice's SDC, after its port budgets, so that
# part of it is read again inside every copy.
set ::clock_tree_built $::env(FLAT_TOP_TREE)
read_sdc $::env(FLAT_TOP_SDC)

set stream [open $::env(FLAT_SLICE_SDC)]
set text [read $stream]
close $stream
set start [string first "\n# Crossings between" $text]
set end [string last "\nunset sdc_mode" $text]
if {$start < 0 || $end < $start} {
  flat_error "no crossings section in $::env(FLAT_SLICE_SDC)"
}
set crossings [string range $text $start $end]
foreach slice $slices {
  current_instance [get_full_name $slice]
  eval $crossings
  current_instance
}

# Before the top has a clock tree its clock is ideal, as in the top's own
# flow. The slices' trees are built, so their clocks are propagated from the
# first cells behind their clock pins, which is how the slice's timing view
# counts them. A hierarchical pin takes no propagated clock.
if {!$::env(FLAT_TOP_TREE)} {
  foreach slice $slices {
    foreach port {clk ring_clk} {
      set roots {}
      foreach pin [get_pins -of_objects [get_nets [get_full_name $slice]/$port] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
          lappend roots $pin
        }
      }
      if {![llength $roots]} {
        flat_error "[get_full_name $slice]/$port drives no cell"
      }
      set_propagated_clock $roots
    }
  }
  puts "FLAT top_clock ideal"
} else {
  puts "FLAT top_clock propagated"
}

# Worst slack of every path, then of the paths through a slice's edge
set delay [expr {$check eq "setup" ? "max" : "min"}]
puts [format "FLAT worst %s %.1f" $check [worst_slack -$delay]]
puts [format "FLAT total_negative %s %.1f" $check [total_negative_slack -$delay]]

set edge_pins {}
foreach slice $slices {
  foreach pin [get_pins [get_full_name $slice]/*] {
    if {[get_name $pin] ni {clk ring_clk}} {
      lappend edge_pins $pin
    }
  }
}
set ends [find_timing_paths -path_delay $delay -through $edge_pins -group_path_count $::env(FLAT_PATHS) \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  flat_error "no timed path crosses a slice's edge"
}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set finish [get_full_name [get_property $path_end endpoint]]
  puts [format "FLAT edge %s %.1f %s %s" $check [get_property $path_end slack] $start $finish]
}
report_checks -path_delay $delay -through $edge_pins -group_path_count 3 -fields {slew cap input_pins} -digits 1

# Worst paths of the whole design, for the log
report_checks -path_delay $delay -group_path_count 5 -format end
puts "FLAT DONE"
