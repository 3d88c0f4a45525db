# Read-back of one level's hand-off views in a fresh timing session, at one corner and in one mode
#
# Environment: HANDOFF_DIR, HANDOFF_LEVEL (zc_slice or zc_top), HANDOFF_CORNER,
# HANDOFF_SDC (a file name in the level's folder). Each step prints its
# section's start and end, so that scripts/handoff_check.py can find the
# warnings that it gave; figures follow as HANDOFF FIGURE lines.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/lib/platform.tcl

set folder $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set sdc [file join $folder $level $::env(HANDOFF_SDC)]

proc section {name body} {
  puts "HANDOFF BEGIN $name"
  uplevel 1 $body
  puts "HANDOFF END $name"
}

# The kit's views
foreach lef [platform_lefs] {
  read_lef $lef
}
foreach library [platform_libs $corner] {
  read_liberty $library
}

# The hand-off's own views: the slice's abstract and Liberty, the top's abstract
section lef {
  read_lef [file join $folder zc_slice zc_slice.lef]
  if {$level eq "zc_top"} {
    read_lef [file join $folder zc_top zc_top.lef]
  }
}
foreach macro [expr {$level eq "zc_top" ? {zc_slice zc_top} : {zc_slice}}] {
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} {
    puts "HANDOFF FIGURE $macro.lef_master missing"
  } else {
    puts "HANDOFF FIGURE $macro.lef_size [expr {[$master getWidth] / 1000.0}]x[expr {[$master getHeight] / 1000.0}]"
    puts "HANDOFF FIGURE $macro.lef_pins [llength [$master getMTerms]]"
  }
}
if {$level eq "zc_top"} {
  section liberty {
    read_liberty [file join $folder zc_slice zc_slice_$corner.lib]
  }
}

# The final netlist, linked against those views
section netlist {
  read_verilog [file join $folder $level $level.v]
  link_design $level
}
set leaf_cells [get_cells -filter "is_hierarchical == 0" *]
puts "HANDOFF FIGURE cells [llength $leaf_cells]"
if {$level eq "zc_top"} {
  set bound 0
  foreach instance [get_cells u_slice_*] {
    set lib_cell [get_lib_cells -quiet -of_objects $instance]
    if {$lib_cell ne "" && [get_name $lib_cell] eq "zc_slice"} {
      incr bound
    }
  }
  puts "HANDOFF FIGURE slices_timed_by_liberty $bound"
}

section parasitics {
  read_spef [file join $folder $level ${level}_$corner.spef]
}
# A driver whose net has no load has no wire, so no parasitics either, and
# only those with loads count.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
set unloaded 0
set listing ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> listing]} {
    continue
  }
  if {$listing ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set loads 0
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
  }
  if {$loads} {
    incr loaded
    puts "unannotated driver with $loads loads: $name"
  } else {
    incr unloaded
  }
}
puts "HANDOFF FIGURE unannotated_drivers $loaded"
puts "HANDOFF FIGURE unannotated_drivers_without_load $unloaded"
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count]} {
  puts "HANDOFF FIGURE partial_drivers $count"
}

# The constraints as the flow and sign-off read them on a routed layout
set ::clock_tree_built 1
section sdc {
  read_sdc $sdc
}
section setup {
  check_setup -verbose
}

puts "HANDOFF FIGURE clocks [llength [all_clocks]]"
puts [format "HANDOFF FIGURE setup_wns_ps %.1f" [worst_slack -max]]
puts [format "HANDOFF FIGURE setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "HANDOFF FIGURE hold_wns_ps %.1f" [worst_slack -min]]
puts [format "HANDOFF FIGURE hold_tns_ps %.1f" [total_negative_slack -min]]
if {$level eq "zc_top"} {
  # A path that ends at a slice's input, which only its Liberty view constrains
  set probe [expr {[string match *_shift.sdc $sdc] ? "u_slice_0/scan_in\[0\]" : "u_slice_0/quad_valid"}]
  set paths [find_timing_paths -to [get_pins $probe] -path_delay max]
  puts "HANDOFF FIGURE slice_pin $probe"
  if {[llength $paths]} {
    puts [format "HANDOFF FIGURE slice_pin_setup_slack_ps %.1f" [get_property [lindex $paths 0] slack]]
  } else {
    puts "HANDOFF FIGURE slice_pin_setup_slack_ps none"
  }
}
puts "HANDOFF DONE"
