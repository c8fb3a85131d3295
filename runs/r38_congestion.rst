r38: the global route overflow, read from the congestion map
============================================================

Release 3.0's first global route (``5_1_grt`` on ``4_cts.odb``) was run again
in a scratch folder with the stage's own settings at 4 threads. Its
congestion report came out byte-equal to the build's, and its route guides
give the layer of each wire::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    M2 1, M3 5, M5 1, M6 1 edges

The repair at global route takes the count to one edge, at (80.37, 29.07) um,
in the same spot.

The gcells
----------

The gcells are 0.57 um square. The layers of the two horizontal edges are
inferred from the totals per layer, the others read from the guides.

.. list-table::
   :header-rows: 1

   * - Edge
     - Gcell, lower left (um)
     - Direction, layer
     - Nets
   * - 1
     - 59.28, 23.37
     - H, M6
     - 16: ``u_pre.terms_n`` 10, bus stage 1 4, lane 0 2
   * - 2
     - 77.52, 26.79
     - H, M2
     - 16: ``u_pre.terms_n`` 11, bus stage 2 3, the scan enable tree 1, search 1
   * - 3 to 7
     - 77.5 to 82.1, 26.8 to 29.6
     - V, M3 (4) and M5 (1)
     - 23 to 28 each, 20 to 27 of them ``u_pre.terms_n``
   * - 8
     - 87.21, 86.64
     - V, M3
     - 28: ``u_ram_r0`` read data 10, scheduler 8, long-term update 6,
       registers 2, one clock leaf of ``u_regs``

Cause
-----

Edges 2 to 7 lie in one spot, x 77.5 to 82.1 and y 26.8 to 29.6 um, between
bus stage 2 and the channel under the SRAM column. It holds lane 1's
``carry_1`` and ``sum_1`` bits 27 to 36 and both lanes' compressors (47 FAx1)
and term multiplexers (OA331x1, OA22x2), with lane 0's multiplexers in a row
at y 22 to 25 and lane 1's at y 29 to 34. Every ``terms`` bit feeds one
multiplexer in each lane, and the ``terms_n`` registers stand on both sides
(x 37 to 62 and x 86 to 105), so the terms nets come in sideways and run
north-south between the two rows. The cell density there is ordinary (0.60 to
0.70, against a median of 0.59), so the wiring is the cause. The via stacks of
an M5 strap at x 81.4 um take M3 tracks there, and the FAx1 M2 pins take M2
tracks. Edge 1 is the same crossing of terms wires to lane 0 west of bus stage
2, across the bus's stage 1 to stage 2 wires. Edge 8 is an M3 corridor along
``u_ram_r0``'s pin-side keep-out. The clock root, the ports, the SRAM pins, the
spares and the bus stage regions stand in none of these gcells.

Fix and result
--------------

A wider routing reserve only moved the overflow (3 edges at 20% on M3, 2 at
15%, 2 at 22% on every layer, on the standing placement). The fix that follows
from the cause is to spread the lanes' high-order slice during global
placement: ``create_blockage -region {75.5 24.5 83.5 31.5} -max_density 45``
before global placement, removed after it, since the legalizer counts taps
under a partial blockage as faults (``flow/place_cap.tcl``,
``PLACE_CAP_BOX``). In a stand-in placement without the tree it cleared every
edge for 0.06% more wire.

In full layouts (r36) the cap took the first global route from 7 edges (trial
E) to 3 (M, N and P), none of them in the spot. It was not kept. With the
copies of E, the cap's placement made the clock network 0.47 mW dearer and
the block drew 25.181 mW against the 25.0 mW bound (M), and without copies
the worst path lost 36.6 ps to skew (P). The box is typed from 3.0's
placement, which 3.1 keeps up to the tree. This is the third attempt at the
overflow, and the row stays open with the released layout's figure.
