garwolin_bmt specification
==========================

garwolin_bmt tracks the receive beam of up to 64 users of a 5G mmWave radio
unit from their sounding reference signals. For every user it estimates the
channel on four subarray ports, accumulates the 4x4 spatial covariance over the
user's subcarriers, folds it into a long-term covariance, searches a
hierarchical 8-PSK codebook for the strongest beam and smooths the beam angle
with a fixed-gain Kalman filter. Every update leaves the block as a 64-bit beam
record. The block is one flat ASAP7 hard macro with five SRAMs, closed at
1.125 GHz (888.888 ps) at SS, 0.63 V, 100 C, with hold met at FF. The radio-unit
chip carries two identical instances, one per antenna panel.

The RTL is frozen at commit 74c6750. The outline fixed at freeze is
132.678 x 185.760 um, 24,646 um2, which gives 53.9% utilization at the
floorplan with the scan flip-flops' area. After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit. A
review of the signed-off layout led to two such changes, which size the
estimate and covariance tree registers and the tracker's low gain products to
the bits that their arithmetic can set. The outline stayed as frozen.

Release 1.3 changes the registers in two ways. Bit 15 of a ``STATUS`` write
clears all four counters in one core cycle, because software reads them as one
interval and clearing them one at a time over the ring lets events fall
between the writes. The revision in bits 7:0 of ``ID`` is 0x02, so that
software can tell the revised block apart. Both changes are made in metal
alone on the layout of release 1.2. Ten spare gates (five OAI21 and five
inverters) join each counter's clear with a ``STATUS`` write of bit 15, and
revision bits 0 and 1 are joined to their other tie cells. Every cell, fill
and decap included, keeps its master and place, and the pins and outline are
unchanged.

The behaviour at the ports and registers, with every bit-exact rule, is in
:doc:`interface`. The internal unit boundaries are in :doc:`units`. This
document gives the plan: data flow, memories, clocks, floorplan, power and
timing budgets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Stages
   * - Stream capture
     - ``bmt_srs_capture``
     - registers every ``srs_*`` input at the west edge, frames runs, latches
       shift and k at the first flag
     - 1
   * - Channel estimation
     - ``bmt_chan_est``
     - four complex 12 x 8 multiplies by the conjugate reference, shift,
       rounding, saturation
     - 3
   * - Covariance
     - ``bmt_cov``
     - registered broadcast to 32 signed 8 x 8 multipliers, carry-save pair,
       product terms, sixteen 32-bit accumulators, S hold
     - 3 and the loop
   * - Long-term update
     - ``bmt_ltu``
     - R - (R >>> k) + S with 32-bit saturation
     - 3
   * - Metric precompute
     - ``bmt_metric_pre``
     - trace, pair terms and the 45-degree terms with their remainder bits
     - 2
   * - Metric lanes
     - ``bmt_metric_lane`` x ``LANES``
     - one codeword a cycle, signed sum, clamp, 16-bit power
     - 3
   * - Search, tracker, records
     - ``bmt_search``, ``bmt_tracker``, ``bmt_record``
     - sweep or bisection, Kalman filter, record queue
     - -
   * - Scheduler
     - ``bmt_sched``
     - job order, per-user state, SRAM arbitration with the ring
     - -
   * - Control ring
     - ``bmt_ring_node``, ``bmt_ring_cdc``, ``bmt_regs``
     - ring node, handshake crossing, registers and memory windows
     - -
   * - Pass-through
     - ``bmt_dlbus``
     - 272 bits, exactly three register stages
     - 3

The accumulator loop is ``acc <= first ? t : acc + t`` on valid cycles, with t
the registered product term. It is one 32-bit parallel-prefix adder, at most
one 3:2 compressor level and the select, with no timing exception on it.
Neither the loop nor the pass-through latency can be pipelined away.

``LANES`` sets the number of metric lanes. It is 2 as planned and may be 1 to
4. It is chosen from the first synthesis to bring the placed cell count
nearest 52,000 among the values that hold the sustained rate.

Throughput
----------

The stream carries one subcarrier per cycle, and a user's run has at least 16
subcarriers, so a job starts at most every 16 cycles. The pipeline cannot stall,
so every resource must serve a job in 16 cycles.

.. list-table::
   :header-rows: 1

   * - Resource
     - Cycles per job
     - Budget
   * - R SRAMs
     - 2 (read, write)
     - 16
   * - Power SRAM
     - 1 (a sweep writes, a bisection reads)
     - 16
   * - Tracker SRAMs
     - 2 (read, write)
     - 16
   * - Lanes, sweep
     - 16 / ``LANES``
     - 16
   * - Lanes, bisection
     - 3 dependent levels of 2 codewords
     - 16
   * - Record output
     - 1
     - 16

The ring uses SRAM cycles that jobs leave free.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content, one word per user
   * - ``u_ram_r0``, ``u_ram_r1``
     - fakeram7_64x256
     - long-term R, entries 0 to 7 and 8 to 15
   * - ``u_ram_pwr``
     - fakeram7_64x256
     - the sixteen wide-sweep powers
   * - ``u_ram_trk0``, ``u_ram_trk1``
     - fakeram7_64x28
     - tracker state

The macros are single-port with a one-cycle registered read and no write mask.
Their Liberty is typical only (clock to output 218 ps, setup and hold 50 ps),
so the timing analysis derates them by 10% and every SRAM timing figure is an
estimate. Each macro's clock is gated on its chip enable, because the Liberty
charges 1.345 pJ at every clock edge (about 3 mW each at 1.125 GHz if left
running). The per-user R and track bits live in flip-flops, so nothing depends
on SRAM contents after power-up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 888.888 ps
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, asynchronous to ``clk``

In ``func`` ``scan_en`` is 0, and in ``shift`` it is 1 with both clocks at
100 MHz. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in
both modes. The only crossings are the ring request and acknowledge (two-flop
synchronizers, with address and data held stable), each domain's reset state
seen in the other through a synchronizer, and the two reset inputs.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop
has an asynchronous one. The minimum reset length of 80 ns covers 90 ``clk``
cycles and 8 ``ring_clk`` cycles, which is more than either domain's
synchronizer and pipeline need to clear. Every clock gate opens while its
domain's reset is asserted, so that a synchronous reset reaches gated
registers.

Scan and clock gating
---------------------

Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after global placement into 16 chains of at most 800. Once the clock
tree stands, the chains are stitched again by the cell that drives each
flop's clock pin and then by place, so that neighbours in a chain share their
clock path and need few hold buffers. Chains 0 to 14
hold the core domain and chain 15 the ring domain, so that no chain mixes
clocks. The pass-through flip-flops are in the chains. No chain ends on a
synchronizer's first stage. Every register group with an enable is behind a
``bmt_clock_gate``, whose test enable opens it while ``scan_en`` is 1.

Floorplan
---------

::

   north: beam_*
   +------------------------------------------+------------+
   | record, tracker [trk0][trk1]    search,  | u_ram_pwr  |
   |                                 lanes,   | pins west  |
   |                                 precomp. +------------+
   | chan_est   covariance array      LTU     | u_ram_r1   |
   | (srs_* pins,                             +------------+
   |  west)     S hold                LTU     | u_ram_r0   |
   +------------------------------------------+------------+
   | dlbus stage 1     ring node, regs    stage 2   stage 3 |
   +--------------------------------------------------------+
   west: srs_*, dlbus_in (south band)   east: dlbus_out (south band)
   south: clk, resets, ring, scan

The outline is a rectangle whose west and east edges are 1.4 times the north
and south edges, sized for 54% utilization at the floorplan with the scan
flip-flops' area, since the swap adds about a quarter to each flip-flop. The
three 64x256 SRAMs (33.25 x 46.8 um each) stand in a column flush with the east
edge, unrotated, with their pin walls facing west into the logic that reads
them. The column is 141.4 um tall, with a 0.48 um gap between macros that
keeps their M4 pins apart, plus the pass-through band below it. A strip
10 um wide in front of each pin wall is kept under a soft blockage for the SRAM
input registers and their hold buffers. The pass-through bus has a band of its
own along the south edge, with its first stage at the west pins, its second
near the middle and its third at the east pins. The strip in front of the
lowest SRAM goes on down through the band to the south edge, so that the wires
that turn west beneath the column's foot cross the bus in a channel without
logic. If the height comes out below
172 um, ``u_ram_pwr`` moves to the north-west corner, mirrored so that its pins
face east. The tracker SRAMs (14.63 x 6 um) sit at the north edge beside the
tracker. The floorplan script finds macros and ports by query and derives every
position from the outline. Signal routing uses M1 to M7.

Revision and spare cells
------------------------

The block is built so that a fault or a change request after tape-out can be
mended in metal alone. The revision in bits 7:0 of ``ID`` comes from
``bmt_revision``, which gives each bit a tie-high and a tie-low cell of its
own and joins the bit to the one of its value. Synthesis and layout keep all
sixteen cells, the open ones too, so a metal change can re-join any bit.

Spare groups stand on a grid over the standard-cell area, placed at the end
of detailed placement on free sites by ``flow/spares.tcl``. The grid pitch is
at most 22 um (18.95 x 20.64 um on this outline), so that every row site lies
within 15 um of a group, and a second group stands in the middle of each grid
square over the register block, the scheduler and the record queue, where
changes are most likely. The channel beneath the column's foot, the strips in
front of the pin walls, the bus stages' regions and the SRAMs with their
halos get no group. A site still farther than 15 um from every group gets one
of its own.

Each group holds the cells that a decode, a register field or a counter bit
needs: two inverters, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an XNOR2
and a buffer, two scan flip-flops and a clock gate, with a tie-high and a
tie-low cell that tie every input. Outputs are open, the flip-flops' clocks
are tied low, and the flip-flops stay out of the scan chains. Every name
begins with ``spare_``. The spares are RVT, the kit's lowest-leakage flavour,
because they idle for the life of the part and a metal-only change cannot
change their flavour later. A spare that joins a critical path is therefore
slower than its LVT twin. On this netlist there are 62 groups of 14 cells,
868 cells or 1.5% of the placed cells.

Power grid
----------

Rails are on M1 and M2 and straps on M5 and M6. The block's VDD and VSS pins
are M8 straps above the signal layers. Static drop is held to 2% of each rail
at the workload's power, with 2.5 mW for each 64x256 SRAM and 0.5 mW for each
64x28 SRAM added to the SRAMs' Liberty power. Because the chip's own grid adds
its drop to the block's, the 2% is the block's share and not the chip's.

Clock tree
----------

The core tree starts at the south-edge ``clk`` pin, and the ring domain has a
tree of its own from the south-edge ``ring_clk`` pin. The core tree has four
kinds of branch, each with its own target insertion delay. The plan gives
the targets as arrival at the register clock pins, taken midway between the
early and late arrival, at SS and FF with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Target at SS
     - Target at FF
   * - Core, gated trees
     - registers behind the clock gates of the core
     - each tree's mean within 15 ps of the mean of all gated registers
     - within 10 ps
   * - Core, ungated registers
     - registers of the core tree without a gate
     - within 15 ps of the gated registers' mean
     - within 10 ps
   * - Capture gates of the worst setup paths
     - the trees of the gates that the skew step delays
     - one delay buffer (about 12 ps) later than the gated mean, each
     - about 7 ps later each
   * - SRAM branch
     - the clock pins of the five SRAMs, through their own gates
     - as given by FF
     - at least 45 ps ahead of the earliest register on each SRAM's inputs
   * - Port branch
     - the registers behind the input ports and the bus stages that follow
       them (828)
     - as given by FF
     - first stages 34 ps ahead of the mean register, middle stage never
       behind the first, last stage 15 ps ahead

The SRAM leads give the 63 ps of derated hold and uncertainty on each of the
864 SRAM inputs with few buffers. The registers that drive SRAM inputs are
LVT and drive the pins directly. The five SRAM clock gates are taken off the
register tree and fed by a branch of their own from a buffer at the ``clk``
pin, and delay buffers at the root of the register tree give the lead.

The port budgets' minimum input delay of 0 ps counts from the mean register
arrival, so a register behind an input port misses hold by the tree's skew
and derate. The registers behind the input ports, and the bus stages that
follow them through buffers and inverters alone, therefore take the port
branch from the ``clk`` pin. The last bus stage, which drives ``dlbus_out``,
is delayed at its leaves for hold at the outputs. Sign-off lists these
registers as a timing offset.

A register clock gate of at most 20 registers within 30 um drives its
registers directly; a larger or wider one has a tree of its own below it,
where the clock runs only while the gate is open. Gates are not copied,
because the tree above copies runs in every cycle, while most gates are open
in under 4% of the cycles. The tree builder balances the gated trees against
each other and against the ungated registers, and the flow then delays the
capture gate of the worst setup path at SS, one buffer at a time, while that
path is launched later than it is captured and the paths from the gate's
registers keep 15 ps more slack. The worst path of ``clk`` at SS may lose at
most 10 ps to skew after common-path pessimism removal.

The clock report (``make clock-report``) gives each tree's arrival at SS and
FF, the spread of the gated trees, the SRAM leads and the skew that the ten
worst setup paths lose, and fails where a branch of the plan misses its
target. It takes the port registers by the names of sign-off's timing offset
and the lagging capture gates by the delay buffer in front of each.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS
     - Period less uncertainty
   * - Accumulator loop (clock to Q, 3:2 level, 32-bit adder, select, setup)
     - about 300 ps
     - 862 ps
   * - SRAM read to register (218 ps x 1.1, wire, setup)
     - about 300 ps
     - 862 ps
   * - Broadcast and 8 x 8 partial products to a carry-save pair
     - about 450 ps
     - 862 ps
   * - Carry-save pair to product term
     - about 300 ps
     - 862 ps
   * - SRAM input hold at FF (clock to Q and 45 ps offset against 55 + 8 ps)
     - above 0
     - -
   * - Pass-through input (480 ps outside)
     - about 100 ps
     - 382 ps

Logic stages are cut at about 650 ps at synthesis, which leaves room for wires,
the scan multiplexer and the 5% derate. Placed timing at SS, with scan, clock
gates, derate and uncertainty, must come within 5% of the period (44 ps) before
routing starts.
