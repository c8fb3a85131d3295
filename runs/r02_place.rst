r02: first placement
====================

The synthesized netlist (51,389 cells) went through the floorplan, the scan
swap, a first global placement, chain stitching, timing-driven global
placement, repair and detailed placement, in 46 s on 8 threads.

The outline came out at 132.678 x 185.760 um, sized from 7,638 um2 of cells
plus 803 um2 for the scan swap of 11,013 flops and 4,844 um2 of SRAMs at 54%.
Utilization was 53.9% at the floorplan and 55.0% after placement. The 15 core
chains hold 729 or 730 flops and the ring chain 76.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed standard cells
     - 54,550 (and 2,672 taps)
   * - Setup WNS / TNS at SS, ideal clocks
     - +24.2 ps / 0
   * - Hold WNS / TNS at FF, ideal clocks
     - -10.4 ps / -965 ps
   * - SLVT share
     - 3.6%

The worst setup path runs from the search unit's issued grid index through
the lane's phase adder, phase difference, select decode, term multiplexer,
conditional negation and four full-adder levels into the first sum register
of lane 1 (+24.2 ps). Wire delay on it is under 6 ps, so it is logic depth and
not placement. The next paths are the tracker's gain multiply (+36.8 ps) and
the precompute's x181 (+40.4 ps).

All hold misses are on SRAM write-data inputs with ideal clocks, which the
early SRAM clock of the tree is planned to recover (review finding B1). No
hold repair was run at this stage.

Not run here: the clock tree, routing, parasitic extraction and any sign-off
timing. Placed timing rests on estimated wires.
