# Slice constraints with one exception that names no cell, for the CI check's own test
source [file join [file dirname [info script]] .. .. constraints zc_slice.sdc]
# names a register that the slice does not have
set_false_path -hold -from [get_cells u_ring_node.no_such_register*]
