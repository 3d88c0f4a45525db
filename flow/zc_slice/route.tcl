# Slice routing: global route, repair on its wires, detailed route, fill, extraction

source flow/zc_slice/setup.tcl

flow_read_views {SS FF}
flow_load_stage 4_cts
set ::clock_tree_built 1
flow_read_constraints $sdc
flow_set_wires_and_cells
set_routing_layers -signal M2-M6 -clock M2-M6

# Global route; the band's M5 and M6 blockages are in the database
global_route -congestion_report_file [flow_report_file 5_route.congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route, then fill and supplies for the new cells
detailed_route -output_drc [flow_report_file 5_route.drc.rpt] -droute_end_iter $route_iterations
filler_placement $platform_fill_cells
global_connect
check_placement

# The database is saved ahead of extraction, which drops the router's patches
flow_save_stage 5_route

# Timing on extracted wires
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
report_floorplan [flow_report_file 5_route.txt]
report_vt [flow_report_file 5_route.vt.txt]
report_stage_timing 5_route
