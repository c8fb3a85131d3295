r37: the first round of the routed repair
=========================================

On release 3.0's layout the first round of the routed repair (``5_4_eco``)
left setup at -48.1 ps on the flow's extraction, from +8.3 ps before it, and a
second round repaired it. The stage was run again from r34's ``5_route.odb``
in a scratch copy with ``ECO_ROUNDS=1`` and with logging added, which gave
the same -48.1 ps, 39,861 cells freed and 4,847 nets rerouted.

Cause
-----

The round's first legalisation keeps every unchanged cell locked. In the
dense adder lanes of ``u_update`` six cells that the setup repair had just
widened for the worst paths found no free site nearby and went to the
nearest gaps, 19 to 34 um away. The legalisation then failed on 40 hold
buffers in the bus stages, but a failed legalisation keeps the positions it
has given. The fallback built its free squares around these new, distant
positions (and around narrowed cells, which need no room), so the six cells
never came back, and most of the die was freed::

    [ERROR DPL-0036] Detailed placement failed.
    eco: DPL-0036, placing again with 39861 cells near the new ones free
    eco: 349 cells new or resized, 4847 nets to route again
    eco: round 1, setup -48.1 ps, hold -0.3 ps

All 59 failing ends are lane 1's ``sum_1`` and ``carry_1`` bits from
``u_update.u_search.g_issue[1].g_paired.grid_low[3]``. Their data delay grew
by 76.3 ps on average, while their capture clocks moved by +1.1 ps and CRPR
did not change. On the worst path ``remap5119/Y`` went from 0.60 to 7.96 fF
and 20 to 104 ps of slew. No clock gate moved, and the clock buffers that moved
(10) moved under 3 um. The clock tree and the extraction were not the cause.

Hold stood at -0.37 ps after the round on ``u_dlbus.stage3_n[122]``, with or
without the placement fix. That end had +2.28 ps before the round and was not
padded at the margin of 2 ps; its own route stayed, but the rerouted bus nets
around it took 1.2 fF of coupling off it, which cost 2.7 ps.

Fix
---

Commit 829f928. Where the first legalisation fails or takes a changed cell
more than 5 um from where the repair put it, every changed cell goes back to
the repair's position, the squares are built around new and wider cells only,
and legalisation runs again. ``ECO_HOLD_MARGIN`` goes from 2 to 4 ps, the
floor of 1 ps and the 2.7 ps that the round's own reroute took. The loop of
rounds stays as a guard, and the stage's log gives the rounds taken.

.. list-table::
   :header-rows: 1

   * - Stage on 3.0's routed layout, one round
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Cells freed
     - Nets rerouted
   * - 3.0's script
     - -48.1
     - -0.3
     - 46
     - 39,861
     - 4,847
   * - placement fix, margin 2 ps
     - +36.4
     - -0.4
     - 46
     - 8,875
     - 2,949
   * - placement fix, margin 3 ps
     - +36.1
     - +2.5
     - 76
     - 10,930
     - 3,138
   * - placement fix, margin 4 ps (kept)
     - +36.2
     - +3.8
     - 100
     - 14,239
     - 3,208

With the configured three rounds the patched stage stopped after the first.
Each of the 13 trial layouts of r36 built with it (B to P) closed the stage in
one round, at +34.7 to +39.0 ps of setup and +1.3 to +3.7 ps of hold on the
flow's extraction.

Not checked
-----------

- Decap cells in the freed squares still move, 875 of them by 10 um or more
  (754 before). Keeping them locked made the second legalisation fail and
  freed every cell. Their effect on supply noise was not examined.
- The repair's hold buffers on that layout were ``HB1xp67_ASAP7_75t_R``,
  although ``DONT_USE_CELLS`` bars both ``*xp*`` and RVT cells. The cause was
  not followed up.
- The 5 um bound on a changed cell's move was not tuned.
