r01: choice of LANES
====================

The full RTL was synthesized at SS with the production script
(``tools/synth.tcl``, registers kept, scan-capable flops, LVT and SLVT) for
each value of ``LANES`` that the scheduler supports. Only the package
parameter differed between the three runs.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells at synthesis
     - Registers
     - Area with macros (um2)
     - Placed cells, expected
   * - 2
     - 51,389
     - 11,013
     - 12,341
     - 54,550 (measured in r02)
   * - 3
     - 52,742
     - 11,172
     - 12,559
     - about 55,900
   * - 4
     - 54,347
     - 11,331
     - 12,799
     - about 57,500

Placement adds about 3,200 cells of buffering and repair to the synthesized
count, so ``LANES`` = 2 comes nearest the 52,000-cell estimate among the
values that hold the rate. ``LANES`` = 1 was not built. It holds the rate only
with the best wide beam forwarded and a second set of precomputed terms, and
that second set alone is about 8,000 cells (the precompute unit's own
synthesis), so it would move the count away from the estimate, not towards it.
The sustained-rate run (``+test=workload``) passes at ``LANES`` = 2 with
``FIGURE subcarriers_per_cycle 1.0000``.
