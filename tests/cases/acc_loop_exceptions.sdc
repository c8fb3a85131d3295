# the functional constraints with two exceptions on the accumulator loop, a
# multicycle path into one bit and a false path from one product term bit,
# which the loop report must refuse
source constraints/func.sdc

set_multicycle_path 2 -setup -to [get_pins {u_cov.g_entry\[3\].acc\[7\]*/D}]
set_multicycle_path 1 -hold -to [get_pins {u_cov.g_entry\[3\].acc\[7\]*/D}]
set_false_path -from [get_cells {u_cov.g_entry\[9\].term\[4\]*}] -to [get_cells {u_cov.g_entry\[9\].acc\[20\]*}]
