/^tie {u_regs.u_revision.g_bit\[1\]} 1$/d
