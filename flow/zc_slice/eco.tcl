# Slice ECO round on the routed database: timing repair on extracted wires,
# then incremental routing of what moved

source flow/zc_slice/setup.tcl

flow_read_views {SS FF}
flow_load_stage 5_route
set ::clock_tree_built 1
flow_read_constraints $sdc
flow_set_wires_and_cells
set_routing_layers -signal M2-M6 -clock M2-M6
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing

# Only new and resized cells move: the rest is locked around the legalizer
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$net getITerms] {
    set name [[$pin getInst] getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$pin getInst] getLocation]
        || [lindex [dict get $before $name] 0] ne [[$pin getInst] getMaster]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      break
    }
  }
}
global_route -end_incremental
detailed_route -output_drc [flow_report_file 6_eco.drc.rpt] -droute_end_iter $route_iterations
filler_placement $platform_fill_cells
global_connect

extract_parasitics -for_timing
report_stage_timing 6_eco
flow_save_stage 6_eco
