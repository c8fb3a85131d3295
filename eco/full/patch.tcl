# queue count, which reaches 8 at most, so bit 3 alone marks a full queue
signal queue_next_full [driver_of {u_update.u_record.count[3]$_SDFF_PP0_/D}]
signal queue_not_full {u_update.u_record.count[3]$_SDFF_PP0_/QN}

# clear and reset terms of the status bits
set status_gate [driver_of {u_regs.status[0]$_SDFF_PP0_/D}]
signal status_write_n [driver_of [pin_of $status_gate B3]]
signal core_run [driver_of [pin_of $status_gate C1]]
signal clear_full_n {u_ring_node.wdata[4]$_DFF_P_/QN}

# Status bit 4, set as the queue fills and kept through a clearing write.
# The fill term arrives late from beam_ready through the queue count, so the
# flop and the NAND stand on the way from the count to the status registers.
# Its clock is the leaf of status[1] and [3]: the leaf of status[0] and [2]
# hangs below the branch that also clocks the launch gate of the worst setup
# path, whose lost skew a load there raises.
flop full_n full_next {u_regs.status[1]$_SDFF_PP0_} -register {u_regs.status[4]$_SDFF_PP0_} -near {37.5 144.0}
gate full INV A full_n
gate fill_n NAND2 A queue_next_full B queue_not_full -near {31.0 156.0}
gate keep_n OAI21 A1 clear_full_n A2 status_write_n B full
gate core_reset INV A core_run
gate full_next AOI21 A1 fill_n A2 keep_n B core_reset

# read data bit 4 takes the bit where the other status bits are selected
signal status_select_n [shared_input {u_regs.status[0]$_SDFF_PP0_/QN} {u_regs.status[1]$_SDFF_PP0_/QN} \
  {u_regs.status[2]$_SDFF_PP0_/QN} {u_regs.status[3]$_SDFF_PP0_/QN}]
move read_4 [driver_of {u_regs.rdata[4]$_SDFF_PP0_/D}] read_4_base
gate read_4_base_n INV A read_4_base
gate read_4 OAI21 A1 status_select_n A2 full_n B read_4_base_n

# revision 0x03
tie {u_regs.u_revision.g_bit[0]} 1
