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

remove_fillers
global_route -start_incremental -allow_congestion
set detoured [eco_detoured_nets $block]
foreach net $detoured {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc [flow_report_file 6_eco.reroute.drc.rpt] -droute_end_iter $route_iterations
puts "eco: [llength $detoured] detoured nets routed again, [llength [eco_detoured_nets $block]] detoured after"

# Setup, hold, slew and load on the extracted wires. Each round is routed and
# extracted again, and a round that loses is taken back. The hooks in tools/
# hold the layout tool's own commands.
source tools/eco_hooks.tcl
set cells_before [llength [$block getInsts]]
flow_repair_routed [file join $platform_dir rcx_patterns.rules] $hold_margin $route_iterations
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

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
