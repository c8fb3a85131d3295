Integration notes
=================

garwolin_bmt is delivered as a hard macro for the radio-unit top, which places
two identical instances, one per antenna panel. No strap or parameter tells
the instances apart: the control ring addresses a node by its hop count, which
each node decrements. Figures below are those of release 3.1, from its
record run r39 (``runs/``), unless a row names another source. Release 3.1 is
a new base of release 3.0's function at 800 ps with a new core clock tree
(:doc:`release`). Every layer of it is new, so the chip top takes every view
again except the LEF. The LEF equals that of releases 3.0 and 2.1, and its
pins equal those of release 1.0. Release 3.0's figures stand in runs r33 and
r34, release 2.1's in r30 and r31, release 2.0's in r26 and r27, and those of
earlier releases in their runs named in :doc:`release`.

Views
-----

``make views`` writes every view into ``build/views`` from the signed-off
database. The views are not committed. ``runs/views.manifest``, written by the
same target, gives each file's size and SHA-256 for the release build, so a
chip team can check its own build of the same commit against it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``garwolin_bmt.gds``
     - layout for the chip's merge
   * - ``garwolin_bmt.lef``
     - abstract with pins, obstructions on M1 to M8 and the M8 supply pins
   * - ``garwolin_bmt_func_ss.lib``, ``garwolin_bmt_func_ff.lib``
     - timing model of the functional mode
   * - ``garwolin_bmt_shift_ss.lib``, ``garwolin_bmt_shift_ff.lib``
     - timing model of scan shift at 100 MHz
   * - ``garwolin_bmt.v``
     - the routed netlist with scan, for gate-level simulation and equivalence
   * - ``garwolin_bmt_ss.spef``, ``garwolin_bmt_ff.spef``
     - extracted parasitics of the routed block
   * - ``garwolin_bmt_func_ss.sdc`` and the three others of each mode and
       corner
     - the block's constraints as it was closed, standing alone
   * - ``garwolin_bmt_acc_loop_ss.rpt``, ``garwolin_bmt_acc_loop_ff.rpt``
     - slack of the sixteen accumulators' endpoints on the delivered
       parasitics

Each timing model is written in a session of its own, one corner at a time,
from the hand-off SDC without its driving cells, so that the top does not count
the block's assumed driver twice. Both models of a corner carry the same port
arcs: the functional model times the scan ports too, because ``scan_en`` held
at 0 does not remove the scan flip-flops' input checks. The shift model
differs in the clock gates' timing. ``scan_en`` is a constant in both modes and
has no arc. The models leave out the crossing bounds between ``clk`` and
``ring_clk``, because the timer writes no exception that ends inside the block.

The hand-off SDC is the committed SDC of its mode with the port reference
resolved. The port budgets count from one register clock pin, the one nearest
the mean register clock arrival, and that pin differs between SS and FF, so
each mode has one file a corner. Both modes of a corner name the same pin,
because ``scan_en`` changes no clock path. The files are Tcl, as timers that
read SDC through Tcl accept.

In shift ``scan_en`` holds the test enable of every clock gate at 1. The
kit's ICG cells time the falling edge from CLK to GCLK only under a condition
on ENA and SE, and with SE held at 1 OpenSTA then passes no rising edge
through the gate at all. With the kit's Liberty as it stands, OpenSTA leaves
nine in ten of the block's registers untimed in shift, among them the
reference pin, so that the port budgets that count from it time nothing. A
top that times the shift mode in OpenSTA must read the kit's sequential
libraries with that condition taken off the CLK to GCLK arc, as sign-off and
the block's own hand-off sessions do (``scripts/open_clock_gates.py``). The
functional mode times alike with both libraries.

``make handoff-sdc-check`` times each file on the views alone, with those
libraries, in one session, and the committed SDC in another. It fails where
the two disagree at any endpoint, where any setup or hold slack is negative
with either file, or where a port other than a clock or a constant starts or
ends no timed path. On the views of release 3.1, with the flow's parasitics
(r39):

.. list-table::
   :header-rows: 1

   * - View
     - Worst setup slack
     - Worst hold slack
     - Endpoints
   * - func, SS
     - +36.2 ps
     - +15.5 ps
     - 46,852
   * - func, FF
     - +183.8 ps
     - +3.2 ps
     - 46,852
   * - shift, SS
     - +62.5 ps
     - +15.5 ps
     - 46,852
   * - shift, FF
     - +483.4 ps
     - +3.2 ps
     - 46,852

The worst setup path in shift is the bounded crossing from the ring node's
request fields into ``u_regs``. ``make views-readback`` reads the LEF, the
four models, the netlist and both parasitics files back with the kit's
libraries, as the chip top does.

Since release 1.1 the netlist holds the kit's RVT cells besides LVT and SLVT
(41.8%, 53.0% and 5.2% of the 54,431 cells of release 3.1, counted from the
routed netlist of r39), so a top that times the block flat, or reads its
netlist, loads the RVT libraries of each corner too, as
``make views-readback`` does.

The SS and FF parasitics are one extraction, because the kit has one set of RC
rules. SRAM timing rests on the kit's typical-only SRAM views, so every figure
that involves an SRAM is an estimate.

Placement and orientation
-------------------------

The outline is 132.678 x 185.760 um. The SRS stream and the pass-through input
enter on the west edge, the pass-through output leaves on the east edge in the
same south band, the beam records are on the north edge, and the ring, clocks,
resets and scan ports are on the south edge. Signal pins are on M4 (west and
east) and M5 (north and south).

The 272-bit pass-through bus runs from the fronthaul to the precoder, west to
east, so an instance may be placed only as R0 or mirrored about its horizontal
axis (MX). MX keeps the bus's direction and turns the ring and record edges
over. R180 and MY would reverse the bus and are not allowed. The height is 688
rows of 0.27 um, an even count, so the rails at the top and bottom edges carry
the same supply in both allowed orientations. Two instances can stand side by
side in R0, or one above the other with the second in MX, so that both south
edges face each other and the ring between them stays short. The views carry
no orientation of their own and serve both.

The LEF obstructs M1 to M8 over the whole block. The top may route over the
block on M9 only, across the M8 straps. Keep a placement halo of 2 um round
the block, which matches the pin-free corners, so that the top's cells leave
room for the wires that reach the edge pins on M4 and M5.

Clocks and timing
-----------------

``clk`` is 800 ps in functional mode for the 1.25 GHz chip and 10 ns in scan
shift. The hand-off SDCs and timing models carry 800 ps, and the 1.125 GHz
chip times the same views with ``clk`` at its own 888.888 ps. ``ring_clk`` is
10 ns and asynchronous to ``clk``. The crossings between the two clocks and
both reset inputs are bounded at 888.888 ps in either chip, because the bound
comes from the handshakes and not from the period (:doc:`specification`,
crossing bound). The port budgets (:doc:`interface`) count from the mean
clock arrival at the block's registers. The pass-through bus has exactly three
register stages from ``dlbus_in`` to ``dlbus_out`` on ``clk``, and the
precoder's alignment depends on that count.

The top balances its clock tree against the block's insertion delay from the
clock port to the registers. The figures below are the mean register clock
arrival and the spread from the earliest to the latest register, from the
clock report of the record run r39 on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Earliest to latest register
   * - ``clk``
     - SS
     - 261.9 ps
     - 161.4 to 298.3 ps
   * - ``clk``
     - FF
     - 160.0 ps
     - 102.2 to 184.0 ps
   * - ``ring_clk``
     - SS
     - 137.3 ps
     - 124.3 to 150.7 ps
   * - ``ring_clk``
     - FF
     - 80.4 ps
     - 72.8 to 88.1 ps

The earliest registers are the port registers, whose branch leads by plan
(:doc:`specification`, clock tree), and the latest is a bit of the
covariance's S hold register (``u_cov.s_data``) at both corners. No capture
gate is delayed. Every clock gate of 100 registers or more is copied into
regions of at most 120 registers within 60 um, which gives 80 copies of 17
gates, named ``<gate>.u_icg_N`` beside the original ``<gate>.u_icg``, and the
tree builder holds the skew of the whole tree to 10 ps. The core's gated
trees, copies included, stand within -10.9 and +8.0 ps of their mean at SS and
within -5.5 and +7.5 ps at FF, and its 117 ungated registers 0.9 ps ahead of
it at SS and level with it at FF. The clock plan's 15 ps at SS and 10 ps at FF
is met at both corners, and release 3.0's miss at FF is gone.

The SRAM clocks lead the earliest register that drives their inputs by 52.9 to
58.0 ps at FF (r39), against the plan's 45 ps, and the mean register by 56.4
to 58.3 ps.

Hold inside the block is met by 3.7 ps at FF in both modes (r39), on the scan
input of ``u_update.u_tracker.error[1]`` from ``u_regs.gain_rate[11]``.

Setup skew and gated trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report lists the ten worst functional setup paths of ``clk`` that
start at a register or an SRAM. For each path it gives the skew, which is the
launch clock arrival less the capture clock arrival, the credit for the part
of the two clock paths that they share (CRPR), and the lost skew, which is the
skew less that credit. The slack already contains the credit, so the lost skew
is what the path gives up to the clock tree. The report also gives L and C,
the nominal clock delays of the launch and capture side below their last
common cell (:doc:`specification`, gated trees). It fails at SS when the
worst path loses more than 10 ps (``SETUP_SKEW_MAX_SS``) or any of the ten
worst more than 15 ps (``SETUP_SKEW_MAX_TEN_SS``). At FF the figures are
reported only.

Every clock gate on ``clk`` heads a gated tree, and so does every copy of a
gate. The report gives the least, mean and greatest clock arrival at the
registers of each tree, each taken midway between the register's early and
late arrival, and sets each mean against that of the ungated registers and
that of all registers. Gates whose clock pins are fed from the same parent
clock are siblings, and their spread is the latest mean less the earliest.
Every gate of this block hangs off ``clk`` itself. The spread includes the
copies of the gates on the port registers' branch (``*_port``), which lead the
other trees by design. When ``CLOCK_GATED_SPREAD_MAX`` is set, the report
fails at either corner on a wider spread. The report also fails where a core
gated tree or the core's ungated registers stand more than 15 ps from the
gated mean at SS, or more than 10 ps at FF (``CLOCK_PLAN_TOLERANCE_SS``,
``CLOCK_PLAN_TOLERANCE_FF``). On sign-off's parasitics of the record runs r33
and r39 it gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0, SS
     - 3.0, FF
     - 3.1, SS
     - 3.1, FF
   * - Skew of the worst setup path
     - 51.3 ps
     - -39.1 ps
     - 43.0 ps
     - -37.3 ps
   * - CRPR credit
     - 20.1 ps
     - 0.0 ps
     - 22.8 ps
     - 0.0 ps
   * - Lost skew
     - 31.2 ps
     - -39.1 ps
     - 20.2 ps
     - -37.3 ps
   * - Spread of the gated trees with registers (144 in 3.0, 224 in 3.1)
     - 110.4 ps
     - 60.6 ps
     - 74.0 ps
     - 41.6 ps

In release 3.1 (r39) the worst path at SS runs from the tree of
``u_update.u_sched.u_r_wdata_gate`` to that of
``u_update.u_pre.u_gate_1.u_icg_2``, a copy of the metric precompute's first
stage gate, and loses 20.2 ps on sign-off's parasitics against the 10 ps
target. Seven of the ten worst lose more than 15 ps (18.6 to 30.0 ps). The two
sides of six of them part in the upper tree with 110 to 170 ps unshared on
each side, and path 10, from a port branch copy of ``u_capture.u_frame_gate``,
shares only the ``clk`` pin. The three paths whose sides share a leaf buffer
of the copies' tree lose 11.6 to 14.4 ps. Both bounds stand as one miss in
``tb/pending``. In release 3.0 the worst path ran between the precompute's two
stage gates and lost 31.2 ps. The spread counts the port branch's gate copies,
which lead by plan. At FF the worst such path is a read of ``u_ram_pwr``,
whose clock leads the registers by plan, so it gains from skew.

Hold cells by cause
~~~~~~~~~~~~~~~~~~~

``make hold-report`` counts the hold cells of the layout netlist, the
instances named ``hold*``, by the cause of the paths that they serve. Each
cell is followed through buffers, inverters and other hold cells to the
register pins and output ports behind it. A cell ahead of other logic is
taken with its worst path to every endpoint behind that logic. The worst hold
path at FF at each endpoint, in ``func`` and for scan inputs in ``shift``,
gives the class. A path from one bus stage to the next (``u_dlbus``, or
``u_capture.in_*`` to ``u_capture.cap_*``) counts as bus stages, a scan input
as scan, and a path from an input port or to an output port as port
registers. A path whose capture clock arrives more than 10 ps after its launch
clock, once the common part of the two trees is credited, counts as
gated-tree skew when the two registers stand under different clock gates or
only one of them is gated. Every other path counts as other. A cell that
serves several classes is counted once, under the first of them in that
order. The report fails when a path table cannot be read or when its total
differs from the number of ``hold*`` instances. With sign-off's FF
parasitics it gave these counts.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0 (r33)
     - Release 3.1 (r39)
   * - Bus stages
     - 417
     - 93
   * - Scan
     - 139
     - 98
   * - Port registers
     - 199
     - 174
   * - Gated-tree skew
     - 401
     - 76
   * - Other
     - 3
     - 0
   * - Total
     - 1,159
     - 441

In release 3.1 no cell counts as other, and 7 cells serve endpoints of more
than one class. Two trial layouts with the 10 ps tree bound but without gate
copies kept 1,067 to 1,203 hold cells (r36). The split between gated-tree skew
and other depends on the bound, and no split with another bound was reported
for release 3.1.

Port registers
~~~~~~~~~~~~~~

Since release 1.1 the registers behind the input ports, and the bus stages
that follow them through buffers and inverters alone, are clocked apart from the mean
register, so that their hold from the ports, whose minimum input delay of
0 ps counts from the mean register arrival, needs no hold cells. Sign-off
lists them as a timing offset (``signoff/garwolin_bmt.common.toml``). At FF,
on the global-route parasitics of the flow's clock tree step (r39):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock lead over the mean register
   * - Capture registers behind the SRS inputs, and the bus's first stage
       (``u_capture.in_*``, ``u_dlbus.stage1_n``) and other first stages
     - 558
     - 29.5 ps
   * - The bus's middle stage (``u_dlbus.stage2``) and other middle stages
     - 271
     - 32.7 ps
   * - The bus's last stage (``u_dlbus.stage3_n``), which drives ``dlbus_out``
     - 274
     - 20.1 ps

The port budgets themselves did not change, and the timing models carry the
new clock-to-output and setup arcs. Sign-off's port skew check, which sets
every register on a path from or to a port against the mean register, reads
11.2 ps at SS (r39) against its bound of 40 ps (5% of the period), at
``u_update.u_search.g_issue[0].g_own.grid_own[0]`` of the beam search, and
none of its 479 registers is over.
``build/pnr/reports/.../port_registers.rpt`` lists every port register by
kind.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, synchronized inside the
block. With both clocks running, ``rst_n`` must stay low for at least 90
``clk`` cycles, which is 72 ns at 1.25 GHz and 80 ns at 1.125 GHz, and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles. Either may be applied
alone, and :doc:`interface` gives the effect of each. The four-state reset
check runs ``clk`` at 888.888 ps, so its 90-cycle core reset lasts 80 ns
(:doc:`specification`, minimum reset).

Control ring
------------

The host's ring output feeds the first instance's ``ring_in``, whose
``ring_out`` feeds the second instance, whose ``ring_out`` returns to the host.
A request for the first instance carries hop count 0 and one for the second
hop count 1. Each node forwards every word one ``ring_clk`` cycle after it
arrives, decrementing the hop count of a request that is not its own.

The host must keep at most one request outstanding on the whole ring until
its reply returns, because a node has one output and no back-pressure towards
its upstream neighbour. For a register access the reply's header leaves the
addressed node eight ``ring_clk`` cycles after the request's data word arrived
there. A memory window access waits for an SRAM cycle and takes longer.
:doc:`interface` gives the exact rule.

A ring reset clears the node's output register, so a word passing through an
instance in ring reset is lost. Assert ``ring_rst_n`` of both instances
together, release them together, and send the first request no earlier than
the third ``ring_clk`` edge after the release. The core resets may come and go
at any time: a request that meets a core reset is answered with the error
bit.

Power
-----

Both supplies come in on M8: 34 VDD and 34 VSS straps, 1.6 um wide, run east
to west across the whole block at a pitch of 5.4 um per net (VSS at
y = 1.9 um + 5.4 um x n, VDD at y = 4.6 um + 5.4 um x n). Each strap is a pin
at both edges. The top's M9 grid must drop vias onto every strap that it
crosses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the workload, TT, spares included
     - 24.590 mW at 1.25 GHz, 22.205 mW in the 1.125 GHz chip (24.155 mW in
       release 3.0 with the same SRAM allowance, r35)
   * - of it SRAMs, with the allowance below
     - 10.946 mW
   * - of it the clock network
     - 3.480 mW, 3.256 mW in 723 buffers and inverters and 0.224 mW in 233
       clock gates
   * - of it leakage
     - 0.725 mW, 0.645 mW of it in the SRAMs
   * - SRAM allowance on top of their Liberty power, at 1.25 GHz
     - 2.78 mW for each 64x256 and 0.56 mW for each 64x28, 9.46 mW in all
   * - Static IR drop, VDD and VSS, against a limit of 2%
     - 0.267% (1.87 mV) and 0.315% (2.20 mV)

Sign-off's power and static drop are those of the 1.25 GHz chip, with the
allowance at 1.25 GHz (:doc:`specification`, power grid). The power report
(``make power-report``) gives the 1.125 GHz chip's figure by scaling the
dynamic power of ``clk``, the SRAMs' allowance included, by 0.9, while
leakage and the ring domain's power are held. No drop was computed for the
1.125 GHz chip.

The block's static IR drop limit is 2% of each rail, counted from its M8 pins
to its cells, and that is the block's share of the chip's drop budget. The
top's own drop to those pins adds to it, so the top must hold its grid to the
chip budget less the block's 2%.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 14
     - ``clk``
     - 701 to 746 each
     - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
   * - 15
     - ``ring_clk``
     - 76
     - ``scan_in[15]``, ``scan_out[15]``

Shift runs at 100 MHz on both clocks with ``scan_en`` at 1. A chain may invert
its data. Chain 15 shifts on ``ring_clk``, so the tester drives both clocks in
shift. The scan ports have the same 40% budgets of the shift period as the ring
ports (:doc:`interface`).

Spare cells and revision
------------------------

Since release 1.2 the block carries spare cells, so that a fault or a change
request after tape-out can be mended by a change of metal alone. The GDS and
the routed netlist hold 62 groups of 14 RVT cells (868 cells), each with its
own tie cells, named ``spare_*``. Their inputs are tied, their outputs are
open and the spare flip-flops' clocks are tied low, so the spares carry no
activity and leak 0.12 uW at TT. They are not on the scan chains and have no
arc in the timing models. A metal-only revision leaves every cell, fill and
decap in its place and changes only wires and vias on M1 to M7. The pins, the
outline and the LEF are then unchanged, and the top takes again only the
views that the revision lists.

``ID`` reads the block identifier 0xB3 in bits 15:8 and the revision in bits
7:0. Each revision bit is driven by a tie cell of its own behind
``bmt_revision``, beside an unused tie cell of the other value, so a
metal-only revision reads a new value.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Layers changed
   * - 1.2
     - 0xB301
     - all
   * - 1.3
     - 0xB302
     - M1 to M7 and their vias
   * - 2.0
     - 0xB302
     - all, with the function of 1.3
   * - 2.1
     - 0xB303
     - routing layers and vias only, with ``STATUS.FULL`` added
   * - 3.0
     - 0xB303
     - all, with the function of 2.1
   * - 3.1
     - 0xB303
     - all, with the function of 3.0
