# Slice constraints with one output left without a delay, for the CI check's own test
source [file join [file dirname [info script]] .. .. constraints zc_slice.sdc]
unset_output_delay -clock clk [get_ports {mem_req_data[0]}]
