# Top clock trees: the trunk from the west pin to the root gates at the
# spine's midpoint, a tree below each gate, then repair against the trees

source flow/zc_top/setup.tcl

top_read_corners
flow_load_stage 3_4_repair
top_read_constraints
top_routing_layers

# Wire estimates from the extraction rules. The platform's layer values read
# the top's clock at global route 120 ps later and twice as spread as the
# rules did on the same route, and repair then padded hold that was not there.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
estimate_parasitics -placement

# The root gates and their enable flops keep the places the floorplan gave
# them. Each slice gate's tree has one sink, the slice's clock pin.
#
# The tree aims at 50 ps of slew at the registers, under the 60 ps that the
# clock pins may see at TT. At the default 33 ps it built 9 to 18 levels and
# 305 to 571 ps of latency, and the derates on that much latency cost hold
# slack at every port register.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -load_ratio 0.9

# Port budgets count from the mean arrival, which the trees have now set
set ::clock_tree_built 1
top_read_constraints
estimate_parasitics -placement

# Top and slice branches
#
# Inside each slice its registers stand about slice_clock_latency behind its
# clk pin, which the tree builder does not count. Whichever side comes out
# early gets delay buffers: the top's tree below its root gate when the
# slices' registers arrive after the top's, then each slice's pin until it
# arrives that long before the mean of the top's registers.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[get_property [get_property $pin instance] ref_name] eq "zc_slice"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

set slices [get_cells -filter "ref_name == zc_slice" u_slice_*]
set latest 0.0
foreach slice $slices {
  set latest [expr {max($latest, [get_property [get_pins [get_full_name $slice]/clk] arrival_max_rise])}]
}
set block [ord::get_db_block]
set top_gate [$block findInst u_clock_ctrl.u_top_gate.u_icg]
if {$top_gate eq "NULL"} {
  error "clock: no top clock gate u_clock_ctrl.u_top_gate.u_icg"
}
lassign [[$top_gate findITerm GCLK] getAvgXY] found x y
set before [mean_register_arrival]
set count 0
while {[mean_register_arrival] < $latest + $slice_clock_latency - $slice_clock_step / 2 && $count < $slice_clock_buffers} {
  set loads {}
  foreach iterm [[[$top_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell $slice_clock_buffer -load_pins $loads -location [list [flow_microns $x] [flow_microns $y]] \
    -buffer_name top_clock_delay -net_name top_clock_delay
  estimate_parasitics -placement
  incr count
}
puts [format "clock: top registers' mean from %.1f to %.1f ps with %d buffers, latest slice pin %.1f ps" $before \
  [mean_register_arrival] $count $latest]

set target [expr {[mean_register_arrival] - $slice_clock_latency}]
set added 0
foreach slice $slices {
  set name [get_full_name $slice]
  set pin [get_pins $name/clk]
  lassign [[[ord::get_db_block] findITerm $name/clk] getAvgXY] found x y
  set x [flow_microns $x]
  set y [flow_microns $y]
  set before [get_property $pin arrival_max_rise]
  set count 0
  while {[get_property $pin arrival_max_rise] < $target - $slice_clock_step / 2 && $count < $slice_clock_buffers} {
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins [list $name/clk] -location [list $x $y] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr count
  }
  incr added $count
  puts [format "clock: %s clk from %.1f to %.1f ps with %d buffers, target %.1f ps" $name $before \
    [get_property $pin arrival_max_rise] $count $target]
}

# Wake flops
#
# The quad_seen flops sample the quad_valid pins on the ungated clock, ahead
# of the root gates, so the tree clocks them about 60 ps before the gated
# port registers. Each of their clock pins gets delay buffers until it
# arrives with the mean of the top's registers.
set target [mean_register_arrival]
foreach inst [$block getInsts] {
  if {![string match {quad_seen\\\[*} [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/CLK]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set before [get_property $pin arrival_max_rise]
  set count 0
  while {[get_property $pin arrival_max_rise] < $target - $slice_clock_step / 2 && $count < $slice_clock_buffers} {
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins [list $name/CLK] \
      -location [list [flow_microns $x] [flow_microns $y]] -buffer_name wake_clock_delay -net_name wake_clock_delay
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock: %s from %.1f to %.1f ps with %d buffers, target %.1f ps" $name $before \
    [get_property $pin arrival_max_rise] $count $target]
}

detailed_placement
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
