# Top clock trees below the root gates, then repair against the trees' own arrivals

source flow/zc_top/setup.tcl

top_read_libs
flow_load_stage 3_place
top_read_constraints
top_routing_layers

# Clock wires are estimated on M5, where the trunks and branches run.
set_wire_rc -clock -layer M5

# The root gates and their enable registers stay where the floorplan put
# them. The clk trunk from the west pin is one buffered net along the middle
# channel; each gate then gets a balanced tree of its own, and the slices'
# clock pins hang straight on theirs.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 25

# Port budgets now count from the trees' mean arrival.
set ::clock_tree_built 1
top_read_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

flow_save_stage 4_cts
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew -setup > [flow_report_file 4_cts.skew.txt]
report_clock_skew -hold >> [flow_report_file 4_cts.skew.txt]
