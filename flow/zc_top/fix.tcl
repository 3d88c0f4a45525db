# Top: the router's last markers, mended on the routed database

source flow/zc_top/setup.tcl

top_read_corners
flow_load_stage 6_eco
set ::clock_tree_built 1
top_read_constraints
top_routing_layers
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]
source tools/route_hooks.tcl
source tools/eco_hooks.tcl
source tools/fix_hooks.tcl

remove_fillers

# Marker nets
#
# The ECO round's repair rounds can end with a few dozen markers that its
# last mending pass leaves (61 on the twelfth pass, nearly all M6 shorts and
# end-of-line faults just west of the spine's north mouth). A first round
# routes the design again as it stands, which keeps sound wires and moves
# them to make way; later rounds take the wires off the marker nets first.
# Ripping the 61 markers' nets at once left 878. A round is taken back unless
# it leaves fewer markers and no open net without losing more than
# fix_slack_loss ps of setup.
set fix_rounds 3
set fix_slack_loss 5.0
lassign [flow_marker_nets [flow_report_file 6_fix.round0.drc.rpt]] markers names
extract_parasitics -for_timing
set slack [sta::worst_slack -max]
puts [format "fix: %d markers on %d nets, worst setup slack %.1f ps" $markers [llength $names] $slack]
for {set round 1} {$round <= $fix_rounds && $markers > 0} {incr round} {
  flow_trial_begin
  global_route -start_incremental -allow_congestion
  set ripped 0
  if {$round > 1} {
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc [flow_report_file 6_fix.round$round.route.rpt] -droute_end_iter $route_iterations
  flow_finish_route
  lassign [flow_marker_nets [flow_report_file 6_fix.round$round.drc.rpt]] left left_names
  set open [llength [flow_open_nets]]
  extract_parasitics -for_timing
  set left_slack [sta::worst_slack -max]
  set keep [expr {$left < $markers && $open == 0 && $left_slack >= $slack - $fix_slack_loss}]
  flow_trial_end $keep
  puts [format "fix: round %d: %d nets routed again, %d markers and %d open nets after, worst setup slack %.1f ps, %s" \
    $round $ripped $left $open $left_slack [expr {$keep ? "kept" : "undone"}]]
  if {!$keep} {
    break
  }
  set markers $left
  set names $left_names
  set slack $left_slack
}
puts "fix: $markers markers left"

filler_placement $platform_fill_cells
global_connect
check_placement

flow_save_stage 6_fix

extract_parasitics -for_timing
report_floorplan [flow_report_file 6_fix.txt]
report_vt [flow_report_file 6_fix.vt.txt]
report_stage_timing 6_fix
