# Top routing: global route, repair on its wires, detailed route, fill

source flow/zc_top/setup.tcl

top_read_corners
flow_load_stage 4_cts
set ::clock_tree_built 1
top_read_constraints
top_routing_layers

# Repair at global route prices the wires as extraction will. With the
# platform's layer values the tree of flow 9033889 read -182.8 ps of hold here
# (-148 ns in all), against -42.6 ps (-4.5 ns) by the rules, and hold repair
# stopped at its limit of 17,067 buffers.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]

# Global route
#
# Half of M2 and M3, which carry the cells' pin access, is held back for
# detailed routing, and 15% of M4 to M7: over the bands and the spine these
# carry long straight runs without pins, which detailed routing packs closely.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# The spine's north mouth takes every bus between the north band and the rows,
# beside the top row's link registers. Its global route looked as full as the
# rest of the spine, but the detailed router left its last markers there
# (runs, Top, eleventh pass), so the global route gets less of it and sends
# what it can over the slices' bands. The region reaches mouth_depth um down
# beside the top row and mouth_reach um into the band.
set mouth_depth 30.0
set mouth_reach 8.0
set mouth_pin_adjustment 0.6
set mouth_adjustment 0.4
set spine_west 0
set spine_east ""
set rows_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "zc_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == 0} {
    set spine_west [expr {max($spine_west, [flow_microns [$box xMax]])}]
  } else {
    set x [flow_microns [$box xMin]]
    set spine_east [expr {$spine_east eq "" ? $x : min($spine_east, $x)}]
  }
  set rows_top [expr {max($rows_top, [flow_microns [$box yMax]])}]
}
set mouth [list [expr {$spine_west - 2.0}] [expr {$rows_top - $mouth_depth}] \
  [expr {$spine_east + 2.0}] [expr {$rows_top + $mouth_reach}]]
foreach layer {M2 M3} {
  set_global_routing_region_adjustment $mouth -layer $layer -adjustment $mouth_pin_adjustment
}
foreach layer {M4 M5 M6 M7} {
  set_global_routing_region_adjustment $mouth -layer $layer -adjustment $mouth_adjustment
}
global_route -congestion_report_file [flow_report_file 5_route.congestion.rpt] -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route, then fill and supplies for the new cells
detailed_route -output_drc [flow_report_file 5_route.drc.rpt] -droute_end_iter $route_iterations

# Nets that the router left open lose their wires and are routed again, up to
# route_repairs times while the count falls. On the seventh pass two such
# rounds took the open nets from 83 to 10 and the router's violations from
# 57,742 to 48,195; two of the 83 reached none of their pins, and the
# sign-off extraction then wrote a parasitics file that its timing could not
# read (runs, Top, sixth and seventh passes). A round that leaves more open
# nets than it found is taken back: on the eighth pass the second round took
# them from 11 to 184.
# flow_open_nets and the trial procs come from the route hooks in tools/,
# since they use the layout tool's own commands.
source tools/route_hooks.tcl
set block [ord::get_db_block]
set open [flow_open_nets]
for {set round 1} {$round <= $route_repairs && [llength $open] > 0} {incr round} {
  flow_trial_begin
  set destroyed 0
  foreach name $open {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  detailed_route -output_drc [flow_report_file 5_route.round$round.drc.rpt] -droute_end_iter $route_iterations
  set left [flow_open_nets]
  if {[llength $left] >= [llength $open]} {
    flow_trial_end 0
    puts "route: repair round $round: [llength $open] open nets, $destroyed routed again, [llength $left] open after, undone"
    break
  }
  flow_trial_end 1
  puts "route: repair round $round: [llength $open] open nets, $destroyed routed again, [llength $left] open after"
  set open $left
}
puts "route: [llength $open] open nets left"
filler_placement $platform_fill_cells
global_connect
check_placement

# The database is saved ahead of extraction, which drops the router's patches
flow_save_stage 5_route

extract_parasitics -for_timing
report_floorplan [flow_report_file 5_route.txt]
report_vt [flow_report_file 5_route.vt.txt]
report_stage_timing 5_route
