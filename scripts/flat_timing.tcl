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
#
# The top's port delays count from the register nearest the mean clock
# arrival of the layout's registers (at_mean_arrival). At the top, where each
# slice is a block, those are the top's own registers, and so they are for the
# sign-off command and for the integrator who reads the top's timing view.
# Here the slices' registers are in the netlist too, and with them the mean
# would move onto the slices' registers: the ports would be timed against
# another reference than the top's. So the top's SDC is read with
# at_mean_arrival measured over the top's own rising-edge registers, midway
# between early and late arrival, and both means are printed.
proc flat_at_top_mean_arrival {clock} {
  global slices
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set prefixes [lmap slice $slices {string cat [get_full_name $slice] /}]
  set top {}
  set all {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    lappend all $time
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend top [list $time $name $pin]
    }
  }
  if {![llength $top]} {
    flat_error "no register of the top's own is clocked by $clock, so its port budgets have no reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $top {lindex $entry 0}]] / [llength $top]}]
  set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set best [lindex $top 0]
  foreach entry $top {
    if {abs([lindex $entry 0] - $mean) < abs([lindex $best 0] - $mean)} {
      set best $entry
    }
  }
  puts [format "FLAT port_reference %s %s %.1f %.1f %d %d" $clock [lindex $best 1] $mean $all_mean \
    [llength $top] [llength $all]]
  return [list -clock $clock -reference_pin [lindex $best 2]]
}

set ::clock_tree_built $::env(FLAT_TOP_TREE)
set stream [open $::env(FLAT_TOP_SDC)]
set text [read $stream]
close $stream
set count [regsub -all {\mat_mean_arrival\M} $text flat_at_top_mean_arrival text]
set top_sdc [file tempfile top_sdc_path flat_top.sdc]
puts $top_sdc $text
close $top_sdc
puts "FLAT port_calls $count"
read_sdc $top_sdc_path
file delete $top_sdc_path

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
