# gatesyn script for a hardened block: gatesyn tools/synth.tcl
#
# Environment: FLOW_HOME, SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT (folder),
# SYNTH_THREADS, SYNTH_CLOCK_GATE, SYNTH_EFFORT, and optionally SYNTH_RESETS (the
# reset inputs), SYNTH_BLACKBOXES (modules kept as black boxes, such as a
# hardened partition) and SYNTH_ASYNC_CELL with SYNTH_ASYNC_OWNERS (one flop
# with an asynchronous clear that the platform bars, freed for the named
# instances alone).

source flow/lib/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, SS corner, macros last
foreach lib [platform_libs SS] {
  read_liberty $lib
}
foreach lef [platform_lefs] {
  read_lef $lef
}
set_dont_use $platform_dont_use
set_tie_cells -high $platform_tie_high -low $platform_tie_low

# The reset synchronizers clear asynchronously, and the platform bars every
# such flop; one cell is freed, and the check after synthesis holds it to its
# owners.
set async_cell ""
set async_owners {}
if {[info exists ::env(SYNTH_ASYNC_CELL)] && $::env(SYNTH_ASYNC_CELL) ne ""} {
  set async_cell $::env(SYNTH_ASYNC_CELL)
  set async_owners $::env(SYNTH_ASYNC_OWNERS)
  unset_dont_use $async_cell
}

# sources; black boxes stay empty cells of their own name
set rtl_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
  }
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)
if {[info exists ::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Every module stays, and logic is optimised across the borders, so cells keep
# their unit's name without costing time.
set_keep_hierarchy -all -across

# Registers pair by name with the RTL and hold its polarity, so the sign-off
# register check and the equivalence checker can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Gates are inferred beside the instantiated ones, but not behind them.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4 -not_behind_gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out stages]

write_netlist -flat -paths [file join $out synth.v]
write_register_record -flat [file join $out synth_registers.tsv]

# hints and stages for the equivalence checker (clock gating moves registers behind gates)
write_hints [file join $out hints]
report_results > [file join $out synth_results.txt]
report_estimate -path_count 4 > [file join $out synth_estimate.txt]
report_cell_usage -flat > [file join $out synth_cells.txt]
report_checks -path_count 20 > [file join $out synth_paths.txt]

# The freed asynchronous flop only where it belongs
if {$async_cell ne ""} {
  set placed 0
  foreach cell [get_cells -filter "ref_name == $async_cell" *] {
    set name [get_full_name $cell]
    set owned 0
    foreach owner $async_owners {
      if {[string match "${owner}\[./\]*" $name]} {
        set owned 1
      }
    }
    if {!$owned} {
      error "synth: $async_cell used by $name, outside $async_owners"
    }
    incr placed
  }
  puts "synth: $placed cells of $async_cell, all in $async_owners"
}

# Cells by unit: the first level of each instance path (levels of kept
# modules part at a slash, the rest at a dot). Black boxes have no area of
# their own and are listed apart.
set counts [dict create]
set areas [dict create]
set boxes [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set area [get_property $cell area]
  if {$area eq ""} {
    dict incr boxes [get_property $cell ref_name]
    continue
  }
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit "(top)"
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
set report [open [file join $out synth_units.txt] w]
puts $report [format "%-24s %8s %10s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-24s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-24s %8d %10.1f" total $total $total_area]
dict for {box count} $boxes {
  puts $report [format "%-24s %8d %10s" "black box $box" $count -]
}
close $report
