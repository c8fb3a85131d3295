Integration notes
=================

garwolin_bmt is delivered as a hard macro for the radio-unit top, which places
two identical instances, one per antenna panel. No strap or parameter tells
the instances apart: the control ring addresses a node by its hop count, which
each node decrements. Figures below are those of release 3.0, from its
record run r33 and release run r34 (``runs/``), unless a row names another
source. Release 3.0 is a new base of release 2.1's function, closed at 800 ps
(:doc:`release`). Every layer and view of it is new, so the chip top takes
every view again, and only the LEF is unchanged. Release 2.1's figures stand
in runs r30 and r31, release 2.0's in r26 and r27, and those of earlier
releases in their runs named in :doc:`release`.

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
ends no timed path. On the views of release 3.0, with the flow's parasitics
(r33):

.. list-table::
   :header-rows: 1

   * - View
     - Worst setup slack
     - Worst hold slack
     - Endpoints
   * - func, SS
     - +34.6 ps
     - +14.6 ps
     - 46,692
   * - func, FF
     - +167.9 ps
     - +2.0 ps
     - 46,692
   * - shift, SS
     - +63.0 ps
     - +14.6 ps
     - 46,692
   * - shift, FF
     - +486.8 ps
     - +2.0 ps
     - 46,692

The worst setup path in shift is the bounded crossing from the ring node's
request fields into ``u_regs``. ``make views-readback`` reads the LEF, the
four models, the netlist and both parasitics files back with the kit's
libraries, as the chip top does.

Since release 1.1 the netlist holds the kit's RVT cells besides LVT and SLVT
(43.5%, 51.0% and 5.5% of the cells of release 3.0, counted from its routed
netlist), so a top that times the block flat, or reads its netlist, loads the
RVT libraries of each corner too, as ``make views-readback`` does.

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
clock report of the record run r33 on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Earliest to latest register
   * - ``clk``
     - SS
     - 263.8 ps
     - 130.4 to 317.5 ps
   * - ``clk``
     - FF
     - 159.8 ps
     - 84.7 to 190.0 ps
   * - ``ring_clk``
     - SS
     - 112.9 ps
     - 100.3 to 126.8 ps
   * - ``ring_clk``
     - FF
     - 71.8 ps
     - 64.0 to 80.5 ps

The earliest registers are the port registers, whose branch leads by plan
(the specification's clock section), and the latest are those of the
capture gates that lag by plan. The core's gated trees stand within -10.0 and
+9.9 ps of their mean at SS and within -10.2 and +5.7 ps at FF, and its
ungated registers 5.9 ps ahead of it at SS and 2.2 ps ahead at FF. The tree
of ``u_update.g_lane[1].u_lane.u_gate_2`` (43 registers) at -10.2 ps misses
the plan's 10 ps at FF, a miss listed in ``tb/pending``.

The SRAM clocks lead the earliest register that drives their inputs by 52.3
to 56.7 ps at FF, against the plan's 45 ps, and the mean register by 56.7 to
58.2 ps.

Hold inside the block is met by 1.0 ps at FF, on the pass-through bus
(``u_dlbus.stage2[150]`` to ``u_dlbus.stage3_n[150]``).

Setup skew and gated trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report lists the ten worst functional setup paths of ``clk`` that
start at a register or an SRAM. For each path it gives the skew, which is the
launch clock arrival less the capture clock arrival, the credit for the part
of the two clock paths that they share (CRPR), and the lost skew, which is the
skew less that credit. The slack already contains the credit, so the lost skew
is what the path gives up to the clock tree. The report fails at SS when the
worst path loses more than 10 ps (``SETUP_SKEW_MAX_SS``). At FF the figures
are reported only.

Every clock gate on ``clk`` heads a gated tree. The report gives the least,
mean and greatest clock arrival at the registers of each tree, each taken
midway between the register's early and late arrival, and sets each mean
against that of the ungated registers and that of all registers. Gates whose
clock pins are fed from the same parent clock are siblings, and their spread
is the latest mean less the earliest. Every gate of this block hangs off
``clk`` itself. The spread includes the copies of the gates on the port
registers' branch, which lead the other trees by design. When
``CLOCK_GATED_SPREAD_MAX`` is set, the report fails at either corner on a
wider spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, SS
     - 2.0, FF
     - 3.0, SS
     - 3.0, FF
   * - Skew of the worst setup path
     - 36.4 ps
     - -38.3 ps
     - 51.3 ps
     - -39.1 ps
   * - CRPR credit
     - 24.3 ps
     - 0.0 ps
     - 20.1 ps
     - 0.0 ps
   * - Lost skew
     - 12.1 ps
     - -38.3 ps
     - 31.2 ps
     - -39.1 ps
   * - Spread of the 144 gated trees with registers
     - 100.7 ps
     - 49.4 ps
     - 110.4 ps
     - 60.6 ps

Release 2.1 keeps release 2.0's clock tree, and its worst path at SS loses
the same 12.1 ps. In release 3.0 the worst path at SS runs from the tree of
``u_update.u_pre.u_gate_1`` to that of ``u_update.u_pre.u_gate_2``, the two
stage gates of the metric precompute, and loses 31.2 ps on sign-off's
parasitics against the 10 ps target. The miss is listed in ``tb/pending``.
The second stage's gate takes a delay buffer at the tree, which did not bring
its tree level with the first's. The spread counts the port branch's gate
copies, which lead by plan, and the lagging capture gates. At FF the worst
such path is a read of ``u_ram_pwr``, whose clock leads the registers by
plan, so it gains from skew.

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
     - Release 2.0
     - Release 3.0
   * - Bus stages
     - 120
     - 417
   * - Scan
     - 147
     - 139
   * - Port registers
     - 255
     - 199
   * - Gated-tree skew
     - 481
     - 401
   * - Other
     - 0
     - 3
   * - Total
     - 1,003
     - 1,159

Release 2.1 has release 2.0's 1,003 hold cells. In release 3.0 the 3 other
cells serve register inputs whose capture clock is at most 10 ps late, and
12 cells serve endpoints of more than one class. The split between
gated-tree skew and other depends on the bound, and no split with another
bound was reported for release 3.0.

Port registers
~~~~~~~~~~~~~~

Since release 1.1 the registers behind the input ports, and the bus stages
that follow them through buffers and inverters alone, are clocked apart from the mean
register, so that their hold from the ports, whose minimum input delay of
0 ps counts from the mean register arrival, needs no hold cells. Sign-off
lists them as a timing offset (``signoff/garwolin_bmt.common.toml``). At FF,
on the global-route parasitics of the flow (r33):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock lead over the mean register
   * - Capture registers behind the SRS inputs, and the bus's first stage
       (``u_capture.in_*``, ``u_dlbus.stage1_n``) and other first stages
     - 558
     - about 37 ps
   * - The bus's middle stage (``u_dlbus.stage2``) and other middle stages
     - 271
     - about 39 ps
   * - The bus's last stage (``u_dlbus.stage3_n``), which drives ``dlbus_out``
     - 274
     - about 12 ps

The port budgets themselves did not change, and the timing models carry the
new clock-to-output and setup arcs. Sign-off's port skew check, which sets
every register on a path from or to a port against the mean register, reads
26.8 ps at SS against its bound of 40 ps (5% of the period), on registers of
the metric precompute whose capture gate lags by plan.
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
     - 23.195 mW at 1.25 GHz, 21.800 mW in the 1.125 GHz chip (22.158 mW in
       release 2.1)
   * - of it SRAMs, with the allowance below
     - 9.986 mW
   * - of it the clock network
     - 2.923 mW
   * - of it leakage
     - 0.727 mW, 0.645 mW of it in the SRAMs
   * - SRAM allowance on top of their Liberty power
     - 2.5 mW for each 64x256 and 0.5 mW for each 64x28, 8.5 mW in all
   * - Static IR drop, VDD and VSS, against a limit of 2%
     - 0.235% (1.65 mV) and 0.293% (2.05 mV)
   * - Static IR drop with the SRAM power scaled to 1.25 GHz, at most
     - 0.259% (1.81 mV) and 0.323% (2.26 mV)

Sign-off adds the allowance as planned for 1.125 GHz. Scaled with the clock
to 1.25 GHz, no SRAM's power grows by more than 10.2%, and because the drop is
linear in the currents it grows by no more, which gives the bound in the last
row.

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
     - 704 to 747 each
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
