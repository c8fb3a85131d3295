garwolin_bmt specification
==========================

garwolin_bmt tracks the receive beam of up to 64 users of a 5G mmWave radio
unit from their sounding reference signals. For every user it estimates the
channel on four subarray ports, accumulates the 4x4 spatial covariance over the
user's subcarriers, folds it into a long-term covariance, searches a
hierarchical 8-PSK codebook for the strongest beam and smooths the beam angle
with a fixed-gain Kalman filter. Every update leaves the block as a 64-bit beam
record. The block is one flat ASAP7 hard macro with five SRAMs, closed at
1.25 GHz (800 ps) at SS, 0.63 V, 100 C, with hold met at FF. The radio-unit
chip carries two identical instances, one per antenna panel, and clocks them
at 1.125 GHz (888.888 ps). A variant of the chip clocks them at 1.25 GHz, and
one set of views serves both.

The outline, fixed at the first RTL freeze (commit 74c6750), is 132.678 x
185.760 um (24,646 um2). The RTL is frozen at commit 640c76f, whose placed
timing at SS at 800 ps, with scan flip-flops, clock gates, derate and
uncertainty, has a worst setup slack of +6.8 ps (run r32), within the 40 ps
that freeze asks for. An RTL change after freeze gives its reason, from a
report, a review or a failing test, in its commit. The behaviour at the ports and
registers, with every bit-exact rule, is in :doc:`interface`, and the internal
unit boundaries are in :doc:`units`.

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
the registered 17-bit product term. The partial products are reduced to a
carry-save pair (ENEL 619.76 ARM ALU project, 5.2 Partial Product Reduction),
and the pair is added in the stage before the loop, so t reaches the loop in
binary and the loop holds no 3:2 level. The loop is one 32-bit Sklansky
parallel-prefix adder of the stored sum and the sign-extended term, a
lookahead form of five prefix levels (The Development of an Innovative Adder
Design Evaluated Using Programmable Logic, Carry-Lookahead Adder), followed by
the select of the first subcarrier. The term and the sum are held inverted,
so the adder reads each flip-flop's QN in true polarity and the loop carries
no inverter. The loop has no timing exception and closes at 800 ps by this
structure, with SLVT cells where its carry path needs them. Neither the loop
nor the pass-through latency can be pipelined away.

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
charges 1.345 pJ at every clock edge. Left running, a macro would draw about
3.4 mW at 1.25 GHz (3 mW at 1.125 GHz, scaled linearly with the clock). The
per-user R and track bits live in flip-flops, so nothing depends on SRAM
contents after power-up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 800 ps
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, asynchronous to ``clk``

The block is closed with ``clk`` at 800 ps at SS, 0.63 V, 100 C, and hold is
met at FF. A hold check compares one edge with itself and does not depend on
the period, and a setup path that closes at 800 ps also closes at 888.888 ps,
so the same views serve the 1.125 GHz chip. In ``func`` ``scan_en`` is 0, and
in ``shift`` it is 1 with both clocks at 100 MHz. Setup uncertainty is 27 ps
and hold uncertainty 8 ps on both clocks in both modes. On-chip variation is
a 5% derate (0.95 early, 1.05 late), and the SRAMs' cell delays take the 10%
of their typical-only views.

The only crossings are the ring request and acknowledge (two-flop
synchronizers, with address and data held stable), each domain's reset state
seen in the other through a synchronizer, and the two reset inputs. Every
flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has
an asynchronous one. Every clock gate opens while its domain's reset is
asserted, so that a synchronous reset reaches gated registers.

Crossing bound
~~~~~~~~~~~~~~

Every path between ``clk`` and ``ring_clk``, and every path from ``rst_n`` and
``ring_rst_n``, has a maximum delay of 888.888 ps, taken without clock
latency, in place of a setup check, and no hold check. The figure comes from
the handshakes and not from the period of ``clk``, so it is the same at
1.25 GHz and at 1.125 GHz. The constraints state its reason.

The ring node launches write, address and data at the ``ring_clk`` edge that
raises ``req``, or earlier, and holds them until it has seen the
acknowledge. The first stage of the core's request synchronizer can catch
``req`` at a ``clk`` edge n at the earliest. The second stage passes it at
edge n + 1, and ``bmt_regs`` takes the request at edge n + 2 at the
earliest. That is the first edge that samples the held fields, into the
memory request, the answer register or the register that a write names.

In the other direction ``bmt_regs`` loads ``rdata`` and ``error`` at the edge
that raises ``ack``, or earlier, and holds them until it has seen the request
low. The node's acknowledge synchronizer can catch ``ack`` at a ``ring_clk``
edge m at the earliest, and the node samples ``rdata`` and ``error`` at edge
m + 2, as it leaves its access state.

On both sides exactly two edges of the receiving clock therefore separate
the first synchronizer stage from the first use of the held data. That is
1,600 ps on the core side at 1.25 GHz (1,777.8 ps at 1.125 GHz) and 20 ns on
the ring side. Even when the request or acknowledge arrives at once, a held
field that reaches its register within 888.888 ps of its launch is sampled
with at least 711 ps to spare at 1.25 GHz, for the capturing register's setup
and the skew between its clock and the synchronizer's. The bound only keeps
these wires short.

The request, the acknowledge and the reset states carry no data. For them,
and for the two reset inputs, the bound limits how much later than the cycle
counts of :doc:`interface`, which take every wire as zero, a change can pass.
A change reaches a first stage on ``clk`` up to two edges later at 1.25 GHz
and one edge later at 1.125 GHz, and a first stage on ``ring_clk`` at most one
edge later, besides the edge that the sampling window can add. For a reset
input the bound is the delay from the pin to the first stage of its domain's
reset synchronizer. Both edges of a reset pulse take the same path, so the
pulse keeps its length and the minimum below applies at the pin.

Minimum reset
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 90 ``clk`` cycles, which is 72 ns at
1.25 GHz and 80 ns at 1.125 GHz, and ``ring_rst_n`` for at least 8
``ring_clk`` cycles (80 ns). Both clocks run during reset.

A domain alone needs far less. Its reset passes a two-flop ``bmt_reset_sync``
without asynchronous assert, so the synchronized reset rises at the second
edge after the input falls. Every register with a reset is cleared at the next
edge, since every clock gate is then open, and the few control registers
without one, such as the SRAM write enables, load from registers with a reset
one edge later.

The length is set by the other domain, which sees each reset through a
two-flop synchronizer of its own. The ring node must see a core reset, so
that it drops a request that the core will no longer answer. The core leaves
reset waiting for the request to go low, and a node that missed the reset
would wait for the acknowledge, so the ring would stall. A core reset that
spans two ``ring_clk`` edges (20 ns) is always seen, and 90 ``clk`` cycles
span at least seven at 1.25 GHz. A ring reset of 8 ``ring_clk`` cycles spans
100 ``clk`` cycles at 1.25 GHz, so the core sees it as well and ignores the
node's request meanwhile. The count of ``clk`` cycles is the same for both
chips, and the testbench's reset cases apply exactly 90 and 8 cycles.

The four-state reset check (``tb/fourstate_tb.sv``, locked) runs ``clk`` at
888.888 ps, so its 90-cycle core reset lasts 80 ns. The bench's reset cases
run at 800 ps in sign-off and at 888.888 ps in ``make bench-888``.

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
position from the outline. Signal routing uses M2 to M7.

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
slower than its LVT twin.

On the 3.1 layout (record run r39) the grid and its fill-in give 62 groups,
868 cells, 1.6% of the 54,431 placed cells.

Power grid
----------

Rails are on M1 and M2 and straps on M5 and M6. The block's VDD and VSS pins
are M8 straps above the signal layers. Static drop is held to 2% of each rail
at the workload's power at 1.25 GHz, with 2.78 mW for each 64x256 SRAM and
0.56 mW for each 64x28 SRAM added to the SRAMs' Liberty power. These are the
SRAM plan's 2.5 and 0.5 mW at 1.125 GHz, scaled by the clock ratio 1.25/1.125
and rounded to 0.01 mW. Because the chip's own grid adds its drop to the
block's, the 2% is the block's share and not the chip's.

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
     - registers behind the clock gates of the core and their copies
     - each tree's mean within 15 ps of the mean of all gated registers
     - within 10 ps
   * - Core, ungated registers
     - registers of the core tree without a gate
     - within 15 ps of the gated registers' mean
     - within 10 ps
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

Gated trees
~~~~~~~~~~~

A setup path between registers of two gated trees loses

    (L - C) + 0.05 (L + C)

to skew after CRPR, with L and C the nominal clock delays of its launch and
capture side below their last common cell and 5% the OCV derate. A gate whose
tree hangs at the top of the core tree with three buffer levels below it
leaves 145 to 178 ps on each side (release 3.0, r35), so the derate alone
costs 15 to 17 ps. A gate and one buffer level a side, about 55 ps each, cost
5.5 ps and leave 4.5 ps of the 10 ps for the difference in arrival, which
needs matched gate and leaf cells and loads on both sides.

The structure follows from that and from the power that copies cost. Every
register clock gate of 100 registers or more is copied after placement into
regions of at most 120 registers within 60 um (``flow/gate_clone.tcl``,
``GATE_COPY_MIN``, ``GATE_COPY_SIZE``, ``GATE_COPY_SPAN``). Each copy is an
ICGx4 placed at the centre of its registers, with one or two buffer levels
below it, and the copies of neighbouring stages in a region hang on the
upper tree there. A gate of at most 20 registers within 30 um drives its
registers directly, and the others keep a tree below the gate, where the
clock runs only while the gate is open. The tree builder holds the skew of
the whole tree to 10 ps (``CTS_ARGS``), which keeps the gated trees within
7.5 ps of their mean at FF. No capture gate is delayed.

Each copy's clock pin, and the tree above it, runs in every cycle, while most
of these gates are open in under 4% of the cycles. A copy cost 5 to 11 uW at
the workload in the trials of r36, and copies of every gate took the power
from 22.1 to 24.2 mW at 1.125 GHz (release 1.1), so copies stand only where a
gate is large and spread. The 17 gates of 100 registers or more give 80
copies, and with the skew bound the tree draws 0.42 mW more at the workload
than the tree without either (r36).

On the 3.1 layout (r39) a path whose two sides share a leaf buffer of the
copies' tree has L and C of 79 to 86 ps and loses 11.6 to 14.4 ps. A path
whose gates part higher, such as the search's issue gate and the lanes'
first gates, which are not copied, keeps 110 to 170 ps a side, and one from
a port branch copy shares only the ``clk`` pin. These lose 18.6 to 30.0 ps.
The worst path loses 20.2 ps, which misses the 10 ps target.

The clock report (``make clock-report``) gives each tree's arrival, depth and
insertion delay at SS and FF, the spread of the gated trees, the SRAM leads,
and L, C and the lost skew of the ten worst setup paths. It fails where a
branch of the plan misses its target, where the worst path of ``clk`` at SS
loses more than 10 ps, or where any of the ten worst loses more than 15 ps.
It takes the port registers by the names of sign-off's timing offset.

Timing budget
-------------

A register-to-register path at SS has the 800 ps period less 27 ps of setup
uncertainty, 773 ps. The launching scan flip-flop's clock to Q takes about
80 ps (LVT at SS, at the loads of a placed design), the capturing one's setup
about 30 ps, and the skew that the worst path may lose after CRPR at most
10 ps. The 5% late derate lengthens the launch side by a twentieth, so the
logic and wires of one stage get (773 - 30 - 10) / 1.05 - 80 = 618 ps. The
same split gives 703 ps at 888.888 ps, so every such path that meets 800 ps
has about 85 ps more on the 1.125 GHz chip. Synthesis sees no wires and no
derate, so a stage should leave synthesis at about 560 ps of logic after
clock to Q. Placed timing at SS, with scan, clock gates, derate and
uncertainty, must come within 5% of the period (40 ps) before routing starts.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS
     - Budget at 800 ps
   * - Accumulator loop (clock to Q, 32-bit prefix adder, select, setup)
     - 718 ps (r39)
     - 773 ps
   * - SRAM read to register (218 ps x 1.1, wire, setup)
     - about 300 ps
     - 773 ps
   * - Broadcast and 8 x 8 partial products to a carry-save pair
     - about 450 ps
     - 773 ps
   * - Carry-save pair to product term
     - about 300 ps
     - 773 ps
   * - SRAM input hold at FF (clock to Q and 45 ps offset against 55 + 8 ps)
     - above 0
     - -
   * - Pass-through input (480 ps outside)
     - about 100 ps
     - 293 ps

The loop's figure is the period less uncertainty and its worst slack at SS on
the 3.1 layout (800 - 27 - 55.3 ps, record run r39). The budget of an
input port is the time left inside less the uncertainty.

The port budgets are given in absolute time outside the block, as the chip
states them, so the time inside follows the period. Every budget counts from
the mean register clock arrival, every input is driven by BUFx4_ASAP7_75t_L
and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 800 ps
   * - ``srs_*`` inputs
     - 400 ps
     - 400 ps
   * - ``dlbus_in`` inputs
     - 480 ps
     - 320 ps
   * - ``dlbus_out`` outputs
     - 400 ps
     - 400 ps
   * - ``beam_ready`` input, ``beam_valid`` and ``beam_record`` outputs
     - 350 ps
     - 450 ps
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 14 in ``func``
     - 320 ps (40% of the period)
     - 480 ps
   * - ring ports, and ``scan_in`` and ``scan_out`` of chain 15
     - 4 ns of ``ring_clk``
     - 6 ns

At 888.888 ps each inside figure on ``clk`` is 88.9 ps longer. The core scan
ports keep 320 ps outside on both chips, because the views state one budget.
In ``shift`` every scan port has 4 ns, 40% of the 10 ns shift period, and the
other ports keep their functional budgets. The pass-through bus has exactly
three register stages, so ``dlbus_out`` follows ``dlbus_in`` by three cycles.
Its first stage has 320 ps from the pins, its last 400 ps to them, and each
stage has a whole period to the next. Sign-off holds the skew among the port
registers to 5% of the period, 40 ps.

Threshold voltage
-----------------

The block is LVT by default. Flip-flops and clock gates are placed as LVT,
and the tree builder picks its buffers from the LVT and SLVT cells. Synthesis
maps logic to LVT and SLVT cells of the slow corner and takes SLVT only where
a path needs it. It keeps flip-flops LVT, because an SLVT clock to output
takes from the hold margin at the SRAM inputs. Until the recovery below,
``DONT_USE_CELLS`` in ``flow/config.mk`` keeps RVT out of every repair, so the
repairs choose between LVT and SLVT, for flip-flops too. On the 3.1 layout
(r39) 55 clock tree buffers are SLVT, 34 of them BUFx12f and BUFx16f leaf
buffers of the core tree, and the setup repairs took 112 of the 11,104
flip-flops to SLVT, none of the clock gates.

RVT comes in only by the leakage recovery after routing
(``flow/vt_recover.tcl``). It swaps cells for their RVT twins of the same
footprint in slices, from the most setup slack down, and takes a slice back
on every path that it pushed below the setup floor (``VT_SETUP_FLOOR``, 60 ps)
or below 8 ps of hold. A cell is tried only with at least 70 ps of setup
slack, and a flip-flop only with 13 ps of hold slack as well. The clock tree,
its gates and the registers that drive SRAM inputs are never swapped. The
floor leaves room for the difference between the recovery's extraction and
sign-off's. At 800 ps fewer cells keep 70 ps of slack than at 888.888 ps, so
the recovery can swap fewer of them.

SLVT may be at most 35% of the cells. Synthesis fails above that share, and
``scripts/check_netlist.py`` checks it on the routed netlist and prints the
share of each unit. The spare cells are RVT from placement on.

On the 3.1 layout (record run r39) SLVT is 2,827 of 54,431 cells, 5.2%.
The recovery swapped 21,803 cells to RVT and took the cells' leakage at SS
from 0.795 to 0.604 mW on the flow's extraction. In sign-off's power at TT and
1.25 GHz the leakage is 0.725 mW of 24.590 mW, 0.645 mW of it in the five
SRAMs' views and 0.080 mW in the cells. By unit, from
``scripts/check_netlist.py`` and the power report (``make power-report``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - Cell leakage at TT
   * - covariance (``u_cov``)
     - 10,812
     - 2.8%
     - 12 uW
   * - long-term update (``u_ltu``)
     - 8,142
     - 10.4%
     - 14 uW
   * - metric precompute (``u_pre``)
     - 7,771
     - 6.3%
     - 13 uW
   * - channel estimation (``u_chan_est``)
     - 6,364
     - 2.4%
     - 6 uW
   * - scheduler (``u_sched``)
     - 5,702
     - 1.6%
     - 8 uW
   * - metric lanes (``g_lane``, both)
     - 3,038
     - 8.1%
     - 5 uW
   * - registers (``u_regs``)
     - 2,989
     - 2.4%
     - 5 uW
   * - bus stages (``u_dlbus``)
     - 1,443
     - 0.9%
     - 3 uW
   * - tracker (``u_tracker``)
     - 1,423
     - 18.9%
     - 4 uW
   * - beam search (``u_search``)
     - 1,303
     - 12.0%
     - 3 uW
   * - record queue (``u_record``)
     - 1,302
     - 4.3%
     - 3 uW
   * - clock tree
     - 1,166
     - 5.0%
     - under 1 uW
   * - stream capture (``u_capture``)
     - 922
     - 6.0%
     - 4 uW
   * - spare cells
     - 868
     - 0%
     - 0.1 uW

The tracker, the lanes, the search and the long-term update carry the paths
that needed SLVT at 800 ps. The smaller units (ring node and its
synchronizers, SRAM wrappers, resets, ports and tie cells) hold the other
1,186 cells, 14 of them SLVT. The power report gives the leakage of the SRAM
wrappers' cells only together with their macros'. It also counts every clock
gate, and every tree buffer that clocks one unit alone, with that unit, so
the clock tree's leakage covers only the buffers shared by several units.
