# Slice placement: first placement, scan chains, timing-driven placement and repair

source flow/zc_slice/setup.tcl

flow_read_views SS
flow_load_stage 2_2_pdn
flow_read_constraints $sdc
flow_set_wires_and_cells
set_routing_layers -signal M2-M6 -clock M2-M6

# First placement, which orders the scan chains
global_placement -density $place_density -skip_routability

set report [open [flow_report_file 3_place.scan.txt] w]
puts $report "scan_in scan_out clock flops"
foreach chain [scan_stitch $scan_chains $scan_avoid_last $scan_band] {
  puts $report $chain
  puts "place: scan chain $chain"
}
close $report

# Port buffers, and a buffer tree for the scan enable
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
set_max_fanout $place_max_fanout [current_design]

# Timing-driven placement on from the first, with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement

# The chains as built, traced from port to port
set report [open [flow_report_file 3_place.scan.txt] a]
dict for {clock ports} $scan_chains {
  foreach pair $ports {
    puts $report "traced [lindex $pair 0] to [lindex $pair 1]: [scan_trace {*}$pair] flops"
  }
}
close $report

estimate_parasitics -placement
report_floorplan [flow_report_file 3_place.txt]
report_units [flow_report_file 3_place.units.txt]
report_vt [flow_report_file 3_place.vt.txt]
report_stage_timing 3_place
flow_save_stage 3_place
