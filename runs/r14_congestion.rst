r14: global route overflow at the foot of the SRAM column
==========================================================

Release 1.0 reached detailed routing with 11 gcell edges over their adjusted
capacity at global route, all one track over and within the 25% reserve. The
layout of r10 was rebuilt from commit a9376ae to global route on 4 threads,
and its congestion report had the same checksum as r10's. Every run below
stops at global route unless the table says otherwise.

Cause
-----

All 11 edges are horizontal (3 on M2, 7 on M4, 1 on M6) and lie in the gcell
columns at x 84.0, 86.6 and 88.9 um, from y 33 to 44.5 um. That is the top of
the pass-through band, just south-west of the lower corner of ``u_ram_r0``
(99.43, 44.40). M2 to M4 cannot go on north over the SRAM there, so every wire
from the band beneath the column to the logic west of it crosses these
columns within the band. The three columns hold the M5 straps, whose via
stacks down to the rails take some M3 and M4 tracks.

The band beneath the column was not kept for the bus. The placer filled it at
44% with logic, 55% in its upper half, mostly the metric precompute: 635 of
its registers, 325 of them ``terms`` registers, whose outputs feed both lanes
west of x 89 um. Counted from the route guides, the edge east of the column at
x 89.5 um carried 489 wires between y 30 and 46 um:

.. list-table::
   :header-rows: 1

   * - Driver
     - Wires across x 89.5 um, y 30 to 46 um
   * - metric precompute ``terms`` registers
     - 234
   * - pass-through bus, stage 2 to stage 3
     - 84
   * - other logic, repair and clock buffers
     - 171

Fix
---

The soft keep-out in front of ``u_ram_r0``'s pin wall now goes on down
through the band to the south edge (x 89.43 to 99.43 um, y 0 to 44.40 um), so
the placer leaves a channel without logic beneath the column's foot. The
outline, macros, pins and stage regions are unchanged, and
``scripts/check_floorplan.py`` passes. The report of the global route then
reads::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  M4              491853        183028           37.21%             1 /  0 /  1
  [INFO GRT-9011] Tightest area (84.4, 118.6) (86.6, 120.8) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

One edge is left, on M4 at (86.64, 45.03) um, one gcell north of the band at
the same strap column. Its wires are ``u_ram_r0``'s lowest read data and
precompute terms that still stand east of the channel.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r10 layout (a9376ae)
     - With the channel (2ed43f8)
   * - Edges over, full global route
     - 11 (M2 3, M4 7, M6 1)
     - 1 (M4)
   * - Edges over, after repair at global route
     - 4
     - 1
   * - Tightest area at global route
     - 98%, (86.6, 76.4) um
     - 100%, (84.4, 118.6) um
   * - Setup WNS at SS, global route (ps)
     - +36.8
     - +36.0
   * - Hold WNS at FF, global route (ps)
     - +6.6
     - +7.1
   * - Cells, of them hold buffers
     - 60,204, 4,915
     - 60,388, 5,188
   * - Setup WNS at SS, detailed route (ps)
     - +43.3
     - +38.6
   * - Hold WNS at FF, detailed route (ps)
     - +6.2
     - +5.9
   * - Detailed route violations
     - 0
     - 0

Trials not kept
---------------

Each trial ran from the floorplan to global route on an uncommitted variant of
the floorplan script or a global-route hook. A partial blockage cannot stay in
the layout, because the legalizer counts the taps beneath it as faults, so in
those trials it was removed after global placement.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over
     - Setup WNS at global route (ps)
     - Result
   * - Partial blockage at 30% over the whole band beneath the column
     - 9
     - +12.3
     - the precompute moved north, edges beside the lanes at x 72 um and west of
       ``u_ram_pwr``'s lower corner
   * - The same at 60%
     - 2
     - +24.0
     - vertical edges west of ``u_ram_pwr``'s lower corner, tightest area 104%
   * - Partial blockage at 60% over the upper half of the band beneath the column
     - 2
     - +32.1
     - vertical edges west of ``u_ram_pwr``'s lower corner
   * - Channel, and 60% over the upper half east of it
     - 2
     - +27.4
     - the same
   * - Channel, and 70% over the band east of it
     - 6
     - +21.1
     - edges beside the lanes and west of ``u_ram_pwr``'s lower corner
   * - Reserve of 15% on M6 and M7, without the channel
     - 6
     - +31.7
     - edges at the column's foot again
   * - Channel, and a reserve of 15% on M6 and M7
     - 0
     - +28.2
     - +27.6 ps after detailed routing, 15.7 ps below the r10 layout

The precompute that a density limit moves out of the band goes into the logic
west of ``u_ram_r1`` and ``u_ram_pwr``, which is as crowded, and setup gets
worse. The smaller reserve clears the last edge but costs setup, so neither
is kept.

Not run
-------

The ECO, final extraction, views and sign-off were not run. Detailed routing
ran only for the r10 layout, for the channel (in a trial build of the same
floorplan, whose global route equalled the commit's) and for the channel with
the smaller reserve. The clock tree and scan restitch of release 1.1 were not
part of these runs, and they move the placement after the tree and the hold
buffers, so the overflow must be read again on that layout. The channel added
273 hold buffers in this run, which has not been looked into.
