# revision 0x03
tie {u_regs.u_revision.g_bit[0]} 1
