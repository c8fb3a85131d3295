s/DFFHQNx1_ASAP7_75t_L \\u_regs.status\[0\]/DFFHQNx2_ASAP7_75t_L \\u_regs.status[0]/
