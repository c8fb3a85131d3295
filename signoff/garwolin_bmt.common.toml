# memories
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports get 40% of the period of the clock that shifts them, and in shift
# the other ports keep their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "dlbus_in*"
modes = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "dlbus_out*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# The capture and pass-through bus registers behind the input ports have a
# clock branch of their own, 34 ps ahead of the mean register at FF for their
# hold from the ports. The bus's middle stage leads at least as far, and its
# last stage is delayed at its leaves to about 15 ps, which halves the hold
# buffers between the last two stages and keeps hold at the outputs.
[[timing.offset]]
name = ["u_capture.in_*", "u_capture.cap_*", "u_dlbus.*"]
reason = "port registers clocked ahead of the mean arrival for hold from the input ports, which count from the mean register"

# crossings, the resets' in the functional mode alone, since shift only moves
# the scan chains
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input meets only the first stage of its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req*", "u_regs.ack*", "u_core_reset.rst*", "u_ring_reset.rst*"]
reason = "ring request, core acknowledge and each domain's reset state pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write*", "u_ring_node.addr*", "u_ring_node.wdata*", "u_regs.rdata*", "u_regs.error*"]
reason = "request fields are held while req is high and the answer while ack is high, so each side samples them only after the synchronized handshake"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
