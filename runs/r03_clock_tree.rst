r03: clock tree and the early SRAM clocks
=========================================

Placement with ideal clocks left 227 hold misses at FF, worst -9.9 ps, every
one on an SRAM write-data or address input. The plan recovers them by
clocking each SRAM at least 45 ps ahead of the mean register at FF, so the
tree stage was built around that lead and the lead is read again on the
extracted layout.

First attempt: taps on the register tree
----------------------------------------

The five SRAM clock gates were taken off the clock net before the tree was
built and then hung, one at a time, on the nearest tree net that brought the
SRAM clock 50 ps ahead of the mean at FF. No net within reach did. The
wrapper's ICGx1 drives the SRAM clock pin, which is a 25 fF load, and the gate
alone took 73 ps at FF and 156 ps at SS, with over 300 ps of slew at SS. With
the gate on a third-level net 91 um away, the SRAM clock still came 7 ps after
the mean register.

.. list-table:: Clock gate driving one SRAM clock pin, CLK to GCLK
   :header-rows: 1

   * - Cell
     - FF (ps)
     - SS (ps)
   * - ICGx1
     - 72.7
     - 156.1
   * - ICGx2
     - 45.0
     - 92.6
   * - ICGx4
     - 34.6
     - 66.2
   * - ICGx5
     - 33.9
     - 63.0
   * - ICGx8DC
     - 22.6
     - 42.6

Clock gates are barred from resizing, so the flow now sizes the five SRAM
gates to ICGx8DC when it detaches them.

Second attempt: a branch of its own
-----------------------------------

The gates were joined to a buffer at the clk pin and the tree builder built a
branch on that net alone. On the first placement this gave a lead of 93 ps at
SS and 53 ps at FF on estimated wires. After the SRAM column was opened up
(r05) the same branch gave 42 and 24 ps, and the routed, extracted layout
showed 46 and 27 ps. Both trees had moved with a floorplan change of 1 um:
at SS the branch came out 30 ps slower and the register tree 20 ps faster. A
lead fixed by construction alone does not hold across such changes.

Fix
---

Buffers are now added at the root of the register tree, one at a time, until
every SRAM clock leads the mean register by 50 ps at FF on estimated wires.
Three BUFx12f were needed. The 5 ps over the plan's 45 ps are kept for the
difference between estimated and extracted wires. On this layout the
extracted lead came out 3 ps larger than the estimate.

From the clock report of the final layout::

    clock     corner registers    min ps   mean ps    max ps   skew ps
    clk       slow       10937     254.2     271.0     283.2      28.9
    clk       fast       10937     152.2     161.0     171.1      19.0
    ring_clk  slow          76     134.4     136.3     138.2       3.8
    ring_clk  fast          76      75.7      77.1      78.5       2.8

    SRAM clock pin                      slow ps    lead ps    fast ps    lead ps
    u_update.u_ram_r0.u_mem/clk           171.8       99.2      102.9       58.1

.. list-table:: Extracted layout, before and after the root delay
   :header-rows: 1

   * - Figure
     - Branch alone
     - Branch and root delay
   * - Mean register arrival, SS / FF (ps)
     - 233.7 / 135.1
     - 271.0 / 161.0
   * - Smallest SRAM clock lead, SS / FF (ps)
     - 46.3 / 26.4
     - 99.2 / 58.1
   * - Register skew of clk, SS / FF (ps)
     - 30.1 / 19.2
     - 28.9 / 19.0
   * - Hold buffers on SRAM inputs
     - 0
     - 0
   * - Setup WNS at SS (ps)
     - +29.5
     - +34.2

The lead at SS is about 100 ps, above the planned 75 ps, because the branch
and the register tree do not scale alike between corners. It costs the SRAM
input paths setup slack that they have in plenty and gives it to the read
paths. The ring clock has its own tree of 15 buffers.

Not checked here: the lead and the port skew on sign-off's own extraction
(see r06).
