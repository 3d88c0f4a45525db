# Bad input of the flat timing check's self-test: a port budget that counts
# from the mean arrival of ring_clk, which clocks no register of the top's own
# in this stand-in, so the budget has no reference and the check cannot run
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival ring_clk] -max 100 [get_ports ring_d]
