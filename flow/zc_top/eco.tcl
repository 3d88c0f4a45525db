# Top ECO round on the routed database

source flow/zc_top/setup.tcl

top_read_corners
flow_load_stage 5_route
set ::clock_tree_built 1
top_read_constraints
top_routing_layers
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]

set block [ord::get_db_block]

# Detoured nets
#
# To clear its last markers the detailed router sends a few dozen nets round
# the crowded places, 250 to 330 um longer than their pins' box (a response
# stage's output reached 81.5 fF and missed setup by 448.8 ps). Their wires
# are taken off and the nets routed again, now that the crowd has cleared.
proc eco_detoured_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach pin [$net getBTerms] {
      set box [$pin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set box_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[$wire getLength] > 2 * $box_length + [flow_dbu 60]} {
      lappend nets $net
    }
  }
  return $nets
}

# The router may send other nets round in their place: on the eleventh pass
# two response nets grew from 403 and 372 um to 688 and 658 um and setup lost
# 152 ps (runs, Top, eleventh pass). The step is taken back when the worst
# setup slack on the extracted wires falls.
source tools/route_hooks.tcl
remove_fillers
extract_parasitics -for_timing
set slack_before [sta::worst_slack -max]
flow_trial_begin
global_route -start_incremental -allow_congestion
set detoured [eco_detoured_nets $block]
foreach net $detoured {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc [flow_report_file 6_eco.reroute.drc.rpt] -droute_end_iter $route_iterations
extract_parasitics -for_timing
set slack_after [sta::worst_slack -max]
set keep [expr {$slack_after >= $slack_before - 2.0}]
flow_trial_end $keep
puts [format "eco: %d detoured nets routed again, %d detoured after, worst setup slack %.1f to %.1f ps, %s" \
  [llength $detoured] [llength [eco_detoured_nets $block]] $slack_before $slack_after [expr {$keep ? "kept" : "undone"}]]

# Setup, hold, slew and load on the extracted wires. Each round is routed and
# extracted again, and a round that loses is taken back. The hooks in tools/
# hold the layout tool's own commands.
source tools/eco_hooks.tcl
set cells_before [llength [$block getInsts]]
flow_repair_routed [file join $platform_dir rcx_patterns.rules] $hold_margin $route_iterations
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Hold ends left by the repair
#
# The repair rounds stop short of a few hold ends at FF (one scan hop at
# -3.7 ps on the eleventh pass). Each such end with setup slack to spare gets
# a buffer in front of its pin, and only the new cells are legalized.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_setup_reserve 60.0
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] > $hold_setup_reserve} {
      lappend ends [get_full_name $pin]
    }
  }
  if {[llength $ends] == 0} {
    break
  }
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed_cells $inst
    }
  }
  global_route -start_incremental -allow_congestion
  set touched {}
  foreach end $ends {
    set iterm [$block findITerm $end]
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $end] -buffer_name hold_end -net_name hold_end
    $net setDoNotTouch $kept
    lappend touched $net [$iterm getNet]
  }
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc [flow_report_file 6_eco.hold$round.drc.rpt] -droute_end_iter $route_iterations
  puts "eco: hold round $round: [llength $ends] ends buffered: $ends"
}

# Markers left by the router
puts "eco: [flow_finish_route] router markers left"
filler_placement $platform_fill_cells
global_connect
check_placement

flow_save_stage 6_eco

# Timing after the round
extract_parasitics -for_timing
report_floorplan [flow_report_file 6_eco.txt]
report_vt [flow_report_file 6_eco.vt.txt]
report_stage_timing 6_eco
