# Clock of the skew check's self-test
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 888 [get_ports clk]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
