# Shift-mode timing of one level at one corner: every scan input and every endpoint timed, and the worst slack
#
# Run from the project's root by scripts/shift_timing.py, which sets the
# SHIFT_* variables and reads the SHIFT lines that this script prints.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/lib/platform.tcl

proc shift_error {text} {
  puts "SHIFT ERROR: $text"
  exit 1
}

foreach name {SHIFT_CORNER SHIFT_TOP SHIFT_NETLIST SHIFT_SDC SHIFT_LISTED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    shift_error "$name is not set"
  }
}
set spef [expr {[info exists ::env(SHIFT_SPEF)] ? $::env(SHIFT_SPEF) : ""}]
set block_libs [expr {[info exists ::env(SHIFT_BLOCK_LIBS)] ? $::env(SHIFT_BLOCK_LIBS) : ""}]
foreach path [list $::env(SHIFT_NETLIST) $::env(SHIFT_SDC) {*}$spef {*}$block_libs] {
  if {![file isfile $path]} {
    shift_error "no file $path"
  }
}

# Views, netlist and parasitics
foreach library [concat [platform_libs $::env(SHIFT_CORNER)] $block_libs] {
  read_liberty $library
}
read_verilog $::env(SHIFT_NETLIST)
link_design $::env(SHIFT_TOP)

if {$spef ne ""} {
  read_spef $spef
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    shift_error "unparsed annotation report: $annotation"
  }
  puts "SHIFT parasitics $spef"
  puts "SHIFT unannotated $count"
} else {
  puts "SHIFT parasitics none"
}

# The shift constraints as sign-off reads them on a routed layout
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
puts "SHIFT clocks [llength [all_clocks]]"

# Every scan input, timed for setup and hold
set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set scan_inputs [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
puts "SHIFT scan_flops [llength $flops]"
puts "SHIFT scan_inputs [llength $scan_inputs]"

# A pin without a timed path reads an infinite slack, which Tcl's double takes.
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set untimed {setup 0 hold 0}
set listed {setup 0 hold 0}
set worst {setup {} hold {}}
foreach pin $scan_inputs {
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![timed $slack]} {
      dict incr untimed $check
      if {[dict get $listed $check] < $::env(SHIFT_LISTED)} {
        dict incr listed $check
        puts "SHIFT untimed_input $check [get_full_name $pin]"
      }
      continue
    }
    set previous [dict get $worst $check]
    if {$previous eq "" || $slack < [lindex $previous 0]} {
      dict set worst $check [list $slack [get_full_name $pin]]
    }
  }
}
foreach check {setup hold} {
  puts "SHIFT untimed_inputs $check [dict get $untimed $check]"
  if {[dict get $worst $check] ne ""} {
    lassign [dict get $worst $check] slack pin
    puts [format "SHIFT worst_input %s %.1f %s" $check $slack $pin]
  }
}

# Every endpoint constrained and every register clocked
proc listing {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

foreach {kind option} {unconstrained -unconstrained_endpoints unclocked -no_clock} {
  sta::with_output_to_variable text [list check_setup -verbose $option]
  set names [listing $text]
  puts "SHIFT ${kind}_count [llength $names]"
  foreach name [lrange $names 0 [expr {$::env(SHIFT_LISTED) - 1}]] {
    puts "SHIFT $kind $name"
  }
}

# Worst slack of every path
foreach {check delay} {setup max hold min} {
  puts [format "SHIFT worst %s %.1f" $check [worst_slack -$delay]]
  puts [format "SHIFT total_negative %s %.1f" $check [total_negative_slack -$delay]]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set path_end [lindex $ends 0]
    puts "SHIFT worst_path $check [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
  }
}
report_checks -path_delay min_max -group_path_count 3 -fields {slew cap input_pins} -digits 1
puts "SHIFT DONE"
