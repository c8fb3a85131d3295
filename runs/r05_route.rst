r05: routing, ECO and final layout
==================================

The layout went from the clock tree through global route, detailed route,
fill, the ECO and the final extraction in one make call. Signals are routed
on M2 to M7, and M1 carries only cell pins and rails.

First route
-----------

The first detailed route ended with two M4 spacing violations, at
(99.43, 92.16) and (99.43, 138.96) um. These are the top left corners of
``u_ram_r0`` and ``u_ram_r1``, where the column was stacked flush. The
clock pin of a 64x256 SRAM lies 0.17 um below its top edge, and the wire into
it could not keep its spacing to the obstruction of the SRAM above. The
floorplan now leaves 0.48 um (ten M4 pitches) between the SRAMs of the
column, which lowers the pass-through band by about 1 um. The next route had
no violations.

Fill with LVT fillers alone failed, because the placer needs a filler of the
same threshold voltage next to SLVT cells. The fill list now has both.

Decap
-----

Decap goes in before detailed routing, where the static drop of VDD is worst,
and takes half of the free sites: 30,711 cells for 105 pF, taking each DECAPxN
as N times the input capacitance of INVx1. The rest of the free sites get
plain fill after routing, so that no decap is drawn over finished wires.

Global route overflow
---------------------

Global routing did not reach zero overflow. The full route ended with 7 gcell
edges one track over their adjusted capacity, all with free tracks left under
the 25% reserve, and the route after repair with one. The edges lie at the
foot of the SRAM column, in the band just west of ``u_ram_r0``'s lower corner,
and along ``u_ram_r0``'s pin wall. Four changes were tried and none was kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over, full route
     - Result
   * - Reserve 0.20 on M2 to M4
     - 2
     - the same spots, one edge after repair
   * - Reserve 0.15 on M5 to M7
     - 2
     - tightest spot rose from 101% to 107% of the detailed capacity
   * - Density held to 50% in a second 10 um strip in front of the walls
     - 14
     - setup WNS at global route fell to +17 ps
   * - Reserve 0.15 on all layers
     - 0
     - the same crowding under a smaller reserve, tightest spot at 109%

The trials ran on earlier placements, before the root delay of r03. With the
stock reserve, detailed routing closes in 8 s with no violations, so the
overflow is left as it is and noted here.

Figures
-------

.. list-table:: Stage by stage, final flow
   :header-rows: 1

   * - Stage
     - Cells
     - Util.
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
     - Time (s)
     - Peak (MB)
   * - Placement, ideal clocks
     - 54,511
     - 55%
     - +46.1
     - -9.9
     - -
     - -
     - 10
     - 924
   * - Clock tree
     - 58,913
     - 57%
     - +33.4
     - +5.8
     - -
     - -
     - 16
     - 1,455
   * - Global route
     - 59,932
     - 57%
     - +12.5
     - +6.5
     - 1 edge
     - -
     - 6
     - 1,038
   * - Detailed route and fill
     - 59,932
     - 57%
     - +34.2
     - +6.0
     - -
     - 0
     - 8
     - 1,524
   * - ECO
     - 59,932
     - 57%
     - +34.2
     - +6.0
     - -
     - 0
     - 6
     - 1,245
   * - Final, GDS and views
     - 59,932
     - 57%
     - +34.2
     - +6.0
     - -
     - 0
     - 17
     - 769

Cells leave out 2,672 taps, decap and fill. Timing from the clock tree on is
with propagated clocks, at global route on global-route wires and from the
detailed route on extracted wires. Setup TNS is 0 at every stage after
placement, and so is hold TNS. The whole flow from the synthesized netlist to
GDS and the hand-off views took 84 s of wall time on 8 threads, and no step
used more than 1.6 GB.

The antenna check found nothing, which is expected, since the kit has no
antenna rules. The GDS carries the SRAMs as empty cells, because the kit has
no layout for them.
