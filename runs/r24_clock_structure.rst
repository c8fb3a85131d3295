r24: clock structure
====================

The layouts below all carry the 2.0 RTL and differ only in the steps around
the clock tree. Figures named "flow" come from the flow's own report on its
extraction; the others from sign-off's ``slack`` and ``power`` checks and
from the project's clock and hold reports on sign-off's parasitics. Every
layout was built at 8 threads but for e24 (4 threads).

What the trees lose
-------------------

On the first 2.0 layout (e3, the flow of r22) the worst setup path at SS
lost 19.7 ps to skew on the flow's parasitics::

    path  slack ps  launch ps capture ps  skew ps  CRPR ps  lost ps
    1         35.2      316.3      265.3     50.9     31.3     19.7
          u_update.u_search.u_issue_gate.u_icg > u_update.g_lane[1].u_lane.u_gate_1.u_icg

Launch and capture share the tree down to the leaf buffer in front of both
gates. Below it the launch side has the gate and three levels, two of them
INVx1 that the tree builder added to bring a tree of 15 registers level with
the large ones, and the capture side the gate and two levels. With the 5%
derate on the unshared 85 to 90 ps, even level trees lose 8 to 9 ps there,
and the launch side was 9 ps later at its mean. On release 1.3's layout the
same report reads 28.8 ps lost, between the two gates of the metric
precompute.

Trials
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against e3
     - Result
   * - e4
     - a pass that delays every branch of the core tree earlier than the 90th
       percentile of the gated registers (110 buffers, commit 54845dc)
     - flow: 1,122 hold cells, setup +14.3 ps, latest register 10 ps later;
       the worst paths run between the latest trees, which it leaves as they
       are; not kept
   * - e5
     - tree builder with a skew limit of 15 ps and no inverters
     - 782 hold cells; sign-off setup +36.0 ps, hold +0.5 ps, 22.341 mW;
       18.5 ps lost (flow); not kept for power
   * - e7, e8
     - tree builder asked for useful skew
     - refused by the tree builder (CTS-0925: hold at a clock gate or port
       is not checked), layout as e5
   * - e10
     - the capture gate of the worst setup path delayed while that path is
       launched later than captured (six gates, ``flow/clock_skew.tcl``)
     - 999 hold cells; sign-off setup +41.3 ps, hold +0.5 ps, 22.161 mW;
       12.2 ps lost (flow)
   * - e17
     - as e10, for every path within 20 ps of the worst, to -5 ps
     - ten gates; 1,399 hold cells after the tree, setup +14.1 ps in the
       flow's leakage recovery; not kept
   * - e11, e16
     - LVT buffers only in the trees, or SLVT tree cells swapped to LVT
     - 1,181 and 1,627 hold cells; 22.290 mW for e11; not kept
   * - e15
     - tree cells swapped to RVT
     - 1,947 hold cells after the tree; stopped
   * - e18
     - e10 with the routed hold margin of 2 ps (the flow of commit 53653b0)
     - kept, below
   * - e22
     - e18 with the core's ungated leaves delayed by a buffer, on a reading
       that put them 20 ps ahead once routed
     - 1,524 hold cells, setup +12.4 ps (flow); not kept. The reading was
       wrong: the clock report puts the ungated core registers 1.7 ps behind
       the gated mean on e18, and the tree builder's estimate put them level
       (e21)
   * - e20
     - e18 with a placement density 0.05 lower
     - global route 1 edge over (e18: 8); sign-off setup +33.3 ps, hold
       +2.9 ps, 22.134 mW; 23.0 ps lost; not kept for the skew

The kept layout (e18), by the clock report on sign-off's parasitics::

    clock plan: 128 core gated trees, 8632 registers at mean 285.2 ps, trees -9.1 to +12.1 ps
                116 ungated core registers at -1.7 ps, 6 lagging capture gates at +21.6 +25.3 +21.6 +29.6 +18.1 +18.5 ps
    path  slack ps  launch ps capture ps  skew ps  CRPR ps  lost ps
    1         41.4      314.1      277.6     36.4     24.3     12.1
          u_regs.u_gain_rate_gate.u_icg > u_update.u_tracker.u_product_gate.u_icg

At FF the core trees stand from -5.2 to +6.7 ps, the ungated registers at
+0.4 ps, and each SRAM leads the earliest register on its inputs by 51.8 to
57.9 ps. The worst path still loses 12.1 ps against the target of 10 ps. Its
capture gate is one of the six that lag, and a second buffer there would
leave the paths out of the tracker's product registers under the 15 ps
reserve.

Hold cells by cause
-------------------

``make hold-report`` at FF on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - e3
     - e18
   * - bus stages
     - 505
     - 118
     - 120
   * - scan
     - 369
     - 131
     - 147
   * - port registers
     - 480
     - 254
     - 255
   * - gated-tree skew
     - 1,253
     - 338
     - 481
   * - other
     - 186
     - 0
     - 0
   * - total
     - 2,793
     - 841
     - 1,003

Most of the fall comes from r22 (no padding). The delayed capture gates of
e18 add 143 cells under gated-tree skew.
