# the leakage of one clock gate is not a number, as a broken power run leaves it
/^u_cov\.u_acc_gate\.u_icg\t/s/\t[^\t]*\t\([^\t]*\)$/\tnan\t\1/
