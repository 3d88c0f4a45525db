# One ECO round on a routed top: the edits of TOP_ECO_EDITS, then legalization and rerouting of what they touched

source flow/zc_top/setup.tcl

top_read_libs
flow_load_stage 5_route
top_read_constraints
top_routing_layers

# Fillers give way to the changed cells and are put back afterwards.
remove_fillers
global_route -start_incremental
source $::env(TOP_ECO_EDITS)
detailed_placement
global_route -end_incremental
detailed_route
filler_placement $platform_fill_cells
global_connect
check_placement

flow_save_stage 6_eco
estimate_parasitics -global_routing
report_stage_timing 6_eco
