# Release 1.3 on the netlist of release 1.2 (eco/base/garwolin_bmt.v).
# Signals are named by the pin that drives them in the base netlist, whose
# instance names survive into the layout, while its net names do not.
# eco/find_nets.py found each driver, and eco/find_nets.txt is its report.

# status write and wdata[15], both low active
signal status_write_n {_083815_/Y}
signal wdata_15_n {u_ring_node.wdata[15]$_DFF_P_/QN}

# Each counter's clear is ORed with a status write of bit 15. The clear's
# driver moves onto a net of its own, and the patch drives the old net, which
# keeps every load of the clear.
move drop_clear {_083822_/Y} drop_clear_base
move short_clear {_083817_/Y} short_clear_base
move framing_clear {_083819_/Y} framing_clear_base
move job_clear {_083823_/Y} job_clear_base

gate drop_clear_base_n INV A drop_clear_base
gate drop_clear OAI21 A1 status_write_n A2 wdata_15_n B drop_clear_base_n

gate short_clear_base_n INV A short_clear_base
gate short_clear OAI21 A1 status_write_n A2 wdata_15_n B short_clear_base_n

gate framing_clear_base_n INV A framing_clear_base
gate framing_clear OAI21 A1 status_write_n A2 wdata_15_n B framing_clear_base_n

gate job_clear_base_n INV A job_clear_base
gate job_clear OAI21 A1 status_write_n A2 wdata_15_n B job_clear_base_n

# The job counter's data path decodes its clear apart from its gate, in a
# hold term that is low on a clear or a reset, so that term loses the clear too.
move job_hold {_083829_/Y} job_hold_base
gate job_hold_n OAI21 A1 status_write_n A2 wdata_15_n B job_hold_base
gate job_hold INV A job_hold_n

# revision 0x02
tie {u_regs.u_revision.g_bit[0]} 0
tie {u_regs.u_revision.g_bit[1]} 1
