# Top global route over the placed slice abstracts, and the spine's demand against capacity

source flow/zc_top/setup.tcl

top_read_libs
flow_load_stage 3_place
top_read_constraints
top_routing_layers

# Global route
#
# Half of M2 and M3, which carry the cells' pin access, is held back for
# detailed routing, and 15% of M4 to M7: over the bands and the spine these
# carry long straight runs without pins, which detailed routing packs closely.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
set guide_file [file join $flow_build 5_1_groute.guide]
global_route -guide_file $guide_file -congestion_report_file [flow_report_file 5_1_groute.congestion.rpt] \
  -allow_congestion -verbose

flow_save_stage 5_1_groute

source flow/zc_top/spine.tcl
