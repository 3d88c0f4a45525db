# Pictures of the top's global route: the layout, and the routing congestion of the same placement

source flow/lib/platform.tcl
set build [file normalize $::env(FLOW_BUILD)]
foreach lef [platform_lefs] {
  read_lef $lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $build/5_1_groute.def

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/layout.png

# The layout tool draws no pictures, so this session routes the same
# placement again, with the same layers and adjustments, for the heat map.
# One round of rerouting is enough to show where the congestion lies.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion -congestion_iterations 1 -verbose
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/congestion.png
