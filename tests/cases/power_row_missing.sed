# one clock gate of the netlist has no row in the instance table
/^u_cov\.u_acc_gate\.u_icg\t/d
