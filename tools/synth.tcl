# gatesyn script for a hardened block: gatesyn tools/synth.tcl
#
# Environment: FLOW_HOME, SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT (folder),
# SYNTH_THREADS, SYNTH_CLOCK_GATE, SYNTH_EFFORT, and SYNTH_RESETS (the reset
# inputs, optional).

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

# sources
read_rtl -top $top {*}$::env(SYNTH_FILES)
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

# Cells by unit: the first level of each instance path (levels of kept
# modules part at a slash, the rest at a dot)
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit "(top)"
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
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
close $report
