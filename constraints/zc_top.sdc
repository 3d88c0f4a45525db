# Ossipee-ZC top, functional mode; the shift mode sources this file with sdc_mode set to shift

set_cmd_units -time ps -capacitance fF

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# The flow can leave scan_en and test_mode free (sdc_test_ports_free), so that
# shift paths get hold repair, and can drop the port drivers (sdc_no_drivers).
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

# The SRAMs inside the slices have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Test controls

if {$sdc_mode eq "shift"} {
  # Shift: every scan flop loads its scan input. The case stands on the
  # flops' SE pins and not on scan_en, as in the slice, because scan_en is
  # also the test enable of the slices' clock gates and of any that synthesis
  # adds here, and a gate whose test enable is held at 1 passes no clock edge
  # in the timer, which would leave every flop behind it untimed.
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  # test_mode stays free in shift for the same reason, since it is the test
  # enable of the RTL's clock gates here. The reset synchronizers' bypass,
  # which it also selects, is then timed both ways, with both reset pins held
  # inactive by the shift constraints.
} elseif {!$sdc_test_ports_free} {
  # Functional: the scan enable is held off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional: test mode is held off, so the resets pass their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers, loads and transitions

if {!$sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]
set_max_transition 320 [current_design]

# Port budgets
#
# Every top port is registered next to its pin. The delays outside count from
# the mean clock arrival at the registers, which the clock tree sets; before
# the tree they count from the ideal edge. Early delays are 0.

source /opt/signoff/sdc.tcl
set sdc_core_clock [at_mean_arrival clk]
set sdc_ring_clock [at_mean_arrival ring_clk]

proc sdc_port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
  }
}

# Scan chain 3 of every slice and the top's last chain run on ring_clk, the
# rest on clk.
set sdc_core_scan_in {}
set sdc_core_scan_out {}
set sdc_ring_scan_in {}
set sdc_ring_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {($chain < 32 && $chain % 4 == 3) || $chain == 39} {
    lappend sdc_ring_scan_in "scan_in\[$chain\]"
    lappend sdc_ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend sdc_core_scan_in "scan_in\[$chain\]"
    lappend sdc_core_scan_out "scan_out\[$chain\]"
  }
}

set sdc_quad_in {quad_valid* quad_x* quad_y* quad_depth* quad_coverage* quad_tag*}
set sdc_result_in {result_ready*}
set sdc_result_out {result_valid* result_tag* result_mask*}
set sdc_l2_in {l2_req_ready* l2_rsp_valid* l2_rsp_id* l2_rsp_data*}
set sdc_l2_out {l2_req_valid* l2_req_write* l2_req_addr* l2_req_id* l2_req_data* l2_rsp_ready*}
set sdc_ring_in {ring_in_valid ring_in_data*}
set sdc_ring_out {ring_out_valid ring_out_data*}

if {$sdc_mode eq "shift"} {
  # Shift: 40% of the 10 ns shift clock on every port, the free test controls included
  sdc_port_budget $sdc_core_clock 4000 [concat $sdc_quad_in $sdc_result_in $sdc_l2_in $sdc_core_scan_in scan_en test_mode] \
    [concat quad_ready $sdc_result_out $sdc_l2_out $sdc_core_scan_out]
  sdc_port_budget $sdc_ring_clock 4000 [concat $sdc_ring_in $sdc_ring_scan_in] [concat $sdc_ring_out $sdc_ring_scan_out]
  # Shift: reset pins, held high by the shift constraints' case analysis
  sdc_port_budget $sdc_core_clock 4000 rst_n {}
  sdc_port_budget $sdc_ring_clock 4000 ring_rst_n {}
} else {
  # Quad input: the rasterizer is across the die
  sdc_port_budget $sdc_core_clock 445 $sdc_quad_in quad_ready
  # Results
  sdc_port_budget $sdc_core_clock 400 $sdc_result_in $sdc_result_out
  # L2 ports
  sdc_port_budget $sdc_core_clock 355 $sdc_l2_in $sdc_l2_out
  # Register ring
  sdc_port_budget $sdc_ring_clock 2000 $sdc_ring_in $sdc_ring_out
  # Scan chains: 40% of the chain's clock
  sdc_port_budget $sdc_core_clock 355 $sdc_core_scan_in $sdc_core_scan_out
  sdc_port_budget $sdc_ring_clock 2000 $sdc_ring_scan_in $sdc_ring_scan_out
}

# Asynchronous resets
#
# rst_n and ring_rst_n are asynchronous and each is synchronized once. Their
# paths into the synchronizers are bounded to one core cycle, and there is no
# hold check, since the synchronizer takes care of the release. In shift,
# test_mode takes the pins straight to the resets, and the shift constraints
# hold both pins high by case analysis, so their port budgets there time
# nothing.

if {$sdc_mode ne "shift"} {
  set sdc_rst_sync [get_cells {u_rst_sync.stage*}]
  set sdc_ring_rst_sync [get_cells {u_ring_rst_sync.stage*}]
  # rst_n into its synchronizer
  set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to $sdc_rst_sync
  # rst_n: no hold check at the asynchronous clear
  set_false_path -hold -from [get_ports rst_n] -to $sdc_rst_sync
  # ring_rst_n into its synchronizer
  set_max_delay 888 -ignore_clock_latency -from [get_ports ring_rst_n] -to $sdc_ring_rst_sync
  # ring_rst_n: no hold check at the asynchronous clear
  set_false_path -hold -from [get_ports ring_rst_n] -to $sdc_ring_rst_sync
}

# Crossings between clk and ring_clk
#
# The two clocks are asynchronous. Each crossing is bounded to one core cycle,
# so that a synchronizer's first stage gets a full cycle to settle and data
# qualified by a synchronized flag arrive before the flag. Hold has no
# meaning between the two clocks.

set sdc_into_core [get_cells {u_ring_root.u_enable_sync.stage[0]* u_ring_root.u_request_sync.stage[0]*
  u_ring_root.u_wake_sync.stage[0]* g_wake_sync*.u_sync.stage[0]*}]
set sdc_into_ring [get_cells {u_ring_root.u_ack_sync.stage[0]* u_ring_root.u_busy_sync.stage[0]*
  u_ring_root.u_running_sync.stage[0]* u_ring_root.u_done_sync.stage[0]* u_ring_root.u_refused_sync.stage[0]*}]
set sdc_fail_copy [get_cells {u_ring_root.fail_copy*}]

# global enable, BIST request, the root's and the slices' wake requests into their synchronizers on clk
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to $sdc_into_core
# synchronizers on clk: no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to $sdc_into_core
# BIST acknowledge and status, and the top's busy flag, into their synchronizers on ring_clk
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $sdc_into_ring
# synchronizers on ring_clk: no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $sdc_into_ring
# BIST fail flags into the ring root's copy, which is shown only when done, sampled one
# ring cycle after the copy, was still set. The flags change no earlier than a core
# cycle before done falls, so with this bound on them and on done no change reaches
# a copy that is shown.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $sdc_fail_copy
# BIST fail flags: no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $sdc_fail_copy

# Test controls left free in the flow
#
# Sign-off holds scan_en and test_mode by case analysis in the functional
# mode and gives them a port budget in shift. The flow frees them only so
# that shift paths get hold repair, so they count from the mean clock
# arrival, like every port, and bound no setup path.
if {$sdc_test_ports_free} {
  set_input_delay 0 {*}$sdc_core_clock [get_ports {scan_en test_mode}]
  # Flow only: static test controls, whose trees are built for slew alone
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  # Flow only: ring_clk is asynchronous to the clock that the controls count from
  set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

unset sdc_mode
