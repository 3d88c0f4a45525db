# Ossipee-ZC slice, functional mode (the shift mode's file sets sdc_mode and sources this one)

set_cmd_units -time ps -capacitance fF

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# The flow can leave scan_en free and untimed (sdc_test_ports_free), so that
# the shift paths are timed and get hold repair, and can drop the port
# drivers (sdc_no_drivers) when it writes the timing views.
if {![info exists sdc_test_ports_free]} {
  set sdc_test_ports_free 0
}
if {![info exists sdc_no_drivers]} {
  set sdc_no_drivers 0
}

# Clocks

if {$sdc_mode eq "shift"} {
  set sdc_clk_period 10000
  set sdc_ring_period 10000
} else {
  set sdc_clk_period 888
  set sdc_ring_period 5000
}
create_clock -name clk -period $sdc_clk_period [get_ports clk]
create_clock -name ring_clk -period $sdc_ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Scan enable

if {$sdc_mode eq "shift"} {
  # Shift: every scan flop loads its scan input. The case stands on the
  # flops' SE pins and not on the port, because the clock gates share the net
  # as their test enable, and a gate whose test enable is held at 1 passes no
  # clock edge in the timer, which would leave every flop behind it untimed.
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
} elseif {!$sdc_test_ports_free} {
  # Functional: the scan enable is held off, so the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and transitions

if {!$sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]
set_max_transition 320 [current_design]

# Port budgets
#
# Every slice port is registered just inside the edge, and the register on
# the top side of each link is a row stage of the distributor or crossbar, so
# a boundary path is one register-to-register cycle shared by the two levels.
# The top's side (its register, the spine wire and the pin) gets 40% of the
# period each way and the slice keeps the rest:
#
#   clk       0.40 x 888 ps  = 355 ps outside, 533 ps inside less 27 ps uncertainty
#   ring_clk  0.40 x 5000 ps = 2000 ps outside, the same as the top's ring budget
#   shift     0.40 x 10000 ps = 4000 ps on every port
#
# The early delays are 0: a link may be as short as the row register's
# clock-to-output, and the port registers take their own hold.
#
# The delays count from the mean clock arrival at the slice's registers,
# which the clock tree sets; before the tree they count from the ideal edge.

source /opt/signoff/sdc.tcl
set sdc_core_clock [at_mean_arrival clk]
set sdc_ring_clock [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
  set sdc_core_budget 4000
  set sdc_ring_budget 4000
} else {
  set sdc_core_budget 355
  set sdc_ring_budget 2000
}

# quad link
set sdc_inputs [get_ports {quad_valid quad_x* quad_y* quad_depth* quad_coverage* quad_tag*}]
set sdc_outputs [get_ports quad_ready]

# result link
lappend sdc_inputs {*}[get_ports result_ready]
lappend sdc_outputs {*}[get_ports {result_valid result_tag* result_mask*}]

# memory request and response links
lappend sdc_inputs {*}[get_ports {mem_req_ready mem_rsp_valid mem_rsp_id* mem_rsp_data*}]
lappend sdc_outputs {*}[get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_id* mem_req_data* mem_rsp_credit}]

# memory BIST, status and reset
lappend sdc_inputs {*}[get_ports {bist_active bist_write bist_read bist_addr* bist_data bist_clear rst}]
lappend sdc_outputs {*}[get_ports {bist_fail* busy}]

# test mode (the slice does not use it) and the scan chains on clk
lappend sdc_inputs {*}[get_ports {test_mode scan_in[0] scan_in[1] scan_in[2]}]
lappend sdc_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# scan enable, left free at the clock gates in shift
if {$sdc_mode eq "shift"} {
  lappend sdc_inputs {*}[get_ports scan_en]
}

set_input_delay {*}$sdc_core_clock -max $sdc_core_budget $sdc_inputs
set_input_delay {*}$sdc_core_clock -min 0 $sdc_inputs
set_output_delay {*}$sdc_core_clock -max $sdc_core_budget $sdc_outputs
set_output_delay {*}$sdc_core_clock -min 0 $sdc_outputs

# ring hop, ring reset and the ring's scan chain
set sdc_inputs [get_ports {ring_in_valid ring_in_data* ring_rst scan_in[3]}]
set sdc_outputs [get_ports {ring_out_valid ring_out_data* ring_wake scan_out[3]}]

set_input_delay {*}$sdc_ring_clock -max $sdc_ring_budget $sdc_inputs
set_input_delay {*}$sdc_ring_clock -min 0 $sdc_inputs
set_output_delay {*}$sdc_ring_clock -max $sdc_ring_budget $sdc_outputs
set_output_delay {*}$sdc_ring_clock -min 0 $sdc_outputs

# Crossings between ring_clk and clk
#
# The two clocks are asynchronous. Each crossing path is bounded to one core
# cycle, so that a synchronizer's first stage has a full cycle to settle and
# the held configuration reaches the core before the synchronized request
# does. Hold has no meaning between the two clocks.
#
# Synthesis keeps the units as modules, and its names part their levels with
# a slash; the layout's flat netlist joins them with a dot.
set sdc_level [expr {[llength [get_cells -quiet u_ring_node]] ? "/" : "."}]

# ring_clk to clk: handshake request and drop acknowledge, into their synchronizers
set sdc_from [get_cells [string map [list . $sdc_level] {u_ring_node.req$* u_ring_node.drop_ack$*}]]
set sdc_to [get_pins [string map [list . $sdc_level] {
  u_ring_node.u_req_sync.stage[0]$*/D u_ring_node.u_drop_ack_sync.stage[0]$*/D
}]]
set_max_delay 888 -ignore_clock_latency -from $sdc_from -to $sdc_to
# no hold check on the two synchronizer inputs above
set_false_path -hold -from $sdc_from -to $sdc_to

# ring_clk to clk: held configuration and flush flag, read only under the synchronized request
set sdc_from [get_cells [string map [list . $sdc_level] {u_ring_node.hold_cfg* u_ring_node.hold_flush$*}]]
set_max_delay 888 -ignore_clock_latency -from $sdc_from -to [get_clocks clk]
# no hold check on the held data, which stays still while the core reads it
set_false_path -hold -from $sdc_from -to [get_clocks clk]

# clk to ring_clk: acknowledge, copy request, refusal, flush done, busy and drop flag, into their synchronizers
set sdc_from [get_cells [string map [list . $sdc_level] {
  u_ring_node.ack$* u_ring_node.want$* u_ring_node.refused$*
  u_ring_node.flush_done$* u_ring_node.core_busy$* u_ring_node.drop_flag$*
}]]
set sdc_to [get_pins [string map [list . $sdc_level] {
  u_ring_node.u_ack_sync.stage[0]$*/D u_ring_node.u_want_sync.stage[0]$*/D
  u_ring_node.u_refused_sync.stage[0]$*/D u_ring_node.u_flush_done_sync.stage[0]$*/D
  u_ring_node.u_core_busy_sync.stage[0]$*/D u_ring_node.u_drop_flag_sync.stage[0]$*/D
}]]
set_max_delay 888 -ignore_clock_latency -from $sdc_from -to $sdc_to
# no hold check on the six synchronizer inputs above
set_false_path -hold -from $sdc_from -to $sdc_to

unset sdc_mode
