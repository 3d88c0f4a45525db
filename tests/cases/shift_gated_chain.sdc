# Bad shift constraints for tests/cases/shift_gated_chain.v: the scan enable held at 1 at its port, which also
# holds the clock gate's test enable

set_cmd_units -time ps -capacitance fF

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: the scan enable selects every scan input and opens the clock gate
set_case_analysis 1 [get_ports scan_en]

set_input_delay -clock clk -max 4000 [get_ports {enable d scan_in}]
set_input_delay -clock clk -min 20 [get_ports {enable d scan_in}]
set_output_delay -clock clk -max 4000 [get_ports {scan_out q}]
set_output_delay -clock clk -min 0 [get_ports {scan_out q}]
