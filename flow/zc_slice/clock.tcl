# Slice clock trees, then setup repair at SS and hold repair at SS and FF

source flow/zc_slice/setup.tcl

flow_read_views {SS FF}
flow_load_stage 3_place
flow_read_constraints $sdc
flow_set_wires_and_cells
set_routing_layers -signal M2-M6 -clock M2-M6

# Trunks are priced on M5, where they will run, not at the platform's average
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SRAM clock pins stay on the tree as plain sinks. This tree builder
# makes no separate macro tree and balances them with the registers, which
# the arrival report below shows; taking them off and hanging them on the
# nearest register leaves put them 90 to 300 ps late (runs/ has the record).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size

# Port budgets count from the mean arrival, which the tree has now set
set ::clock_tree_built 1
flow_read_constraints $sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_floorplan [flow_report_file 4_cts.txt]
report_vt [flow_report_file 4_cts.vt.txt]
report_stage_timing 4_cts
sta::with_output_to_variable skew {report_clock_skew; report_clock_skew -hold}
report_write [flow_report_file 4_cts.clock.txt] $skew
report_write [flow_report_file 4_cts.sram_clock_arrival.txt] [macro_clock_arrivals]
flow_save_stage 4_cts
