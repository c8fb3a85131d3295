Integration notes
=================

garwolin_bmt is delivered as a hard macro for the radio-unit top, which places
two identical instances, one per antenna panel. No strap or parameter tells
the instances apart: the control ring addresses a node by its hop count, which
each node decrements.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Use
   * - GDS
     - ``make views``
     - layout for the chip's merge
   * - LEF
     - ``make views``
     - abstract with pins, obstructions and the M8 supply straps
   * - Liberty, SS and FF
     - ``make views``
     - timing of the macro's ports, each corner written in a session of its own
   * - Verilog netlist
     - ``make views``
     - the routed netlist with scan, for gate-level simulation and equivalence
   * - SPEF
     - ``make views``
     - extracted parasitics of the routed block
   * - SDC
     - ``constraints/``
     - the block's modes, as the block was closed
   * - Accumulator loop report
     - ``make views``
     - slack of the sixteen accumulators' endpoints at SS and FF

The Liberty views are written from constraints without the driving cells at
the ports, so that the top does not count the block's assumed driver twice.

Pins and placement
------------------

The SRS stream and the pass-through input enter on the west edge, the
pass-through output leaves on the east edge in the same south band, the beam
records are on the north edge, and the ring, clocks, resets and scan ports are
on the south edge. Signals are routed on M1 to M7 inside the block. M8 carries
the block's VDD and VSS straps, where the top's grid must connect them. Above
the block the top may route on M8 and M9 between those straps.

Clocks and timing
-----------------

``clk`` is 888.888 ps in functional mode and 10 ns in scan shift. ``ring_clk``
is 10 ns and asynchronous to ``clk``. The block's port budgets count from the
mean clock arrival at its registers and are given in :doc:`interface` and the
specification's limits. The pass-through bus has exactly three register stages
from ``dlbus_in`` to ``dlbus_out`` on ``clk``, and the precoder's alignment
depends on that count.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, synchronized inside the
block. Each must stay low for at least 80 ns with both clocks running. Either
may be applied alone: see :doc:`interface` for the effect of each.

Control ring
------------

The ring's host must keep at most one request outstanding on the whole ring
until its reply returns, because a node has one output and no back-pressure
towards its upstream neighbour.

Power
-----

The block's static IR drop is held to 2% of each rail from its M8 pins to its
cells at the workload's power. The top's own drop to those pins adds to it.
