# Top clock trees: the trunk from the west pin to the root gates at the
# spine's midpoint, a tree below each gate, then repair against the trees

source flow/zc_top/setup.tcl

top_read_corners
flow_load_stage 3_place
top_read_constraints
top_routing_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The root gates and their enable flops keep the places the floorplan gave
# them. Each slice gate's tree has one sink, the slice's clock pin.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Port budgets count from the mean arrival, which the trees have now set
set ::clock_tree_built 1
top_read_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

flow_save_stage 4_cts
estimate_parasitics -placement
report_floorplan [flow_report_file 4_cts.txt]
report_vt [flow_report_file 4_cts.vt.txt]
report_stage_timing 4_cts
sta::with_output_to_variable skew {report_clock_skew; report_clock_skew -hold}
report_write [flow_report_file 4_cts.clock.txt] $skew
