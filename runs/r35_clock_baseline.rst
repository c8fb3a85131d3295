r35: the clock tree of release 3.0, as the baseline of 3.1
==========================================================

Release 3.0's layout (the DEF of r33 and r34, MD5 426b48a7...) was timed
again with sign-off's SS and FF parasitics of r34 by the clock report of
113a88a, and sign-off's power and ir checks ran on it under the limits of
9eb1165, which give the SRAM powers at 1.25 GHz. No layout was built. The
per-tree tables are ``runs/r35_clock_trees_SS.tsv`` and
``runs/r35_clock_trees_FF.tsv``.

Gated trees
-----------

The core tree branches to 144 timed gated trees. The tree builder hangs the
gates of deep trees high in the core tree, so that their registers arrive
with the rest. Twelve gates of 467 to 1,008 registers each clock 6,414
registers through three buffer levels below the gate::

    depth  trees  registers  insertion below the gate, SS  FF
    0         91        851                           1.0   1.1 ps
    1         14        184                          25.1  15.0 ps
    2         27      2,517                          63.0  35.8 ps
    3         12      6,414                         102.6  60.0 ps

At SS the core's gated trees stand within -10.0 and +9.9 ps of the gated
mean, the seven delayed capture gates 18.0 to 24.3 ps after it. At FF
``u_update.g_lane[1].u_lane.u_gate_2`` (43 registers, depth 2) stands
10.2 ps before the mean, against the plan's 10 ps.

Skew lost by the worst setup paths
----------------------------------

L and C are the nominal clock delays of the launch and capture side below
their last common cell::

    path  slack  common cell        L      C      derate  lost   gates
    1      44.1  clkbuf_leaf_0_clk  162.2  146.5  15.4    31.2   u_pre.u_gate_1 > u_pre.u_gate_2
    2      44.4  clkbuf_leaf_0_clk  145.1  146.6  14.6    13.1   u_search.u_issue_gate > g_lane[0] u_gate_1
    3      44.4  clkbuf_0_clk       172.3  173.6  17.3    16.0   u_sched.u_r_wdata_gate > u_pre.u_gate_1
    4-6    44.5  clkbuf_0_clk       ~168   ~176   ~17.2   7.6-11.0  as 3
    7-10   45.0  clkbuf_leaf_0_clk  145.1  ~148   ~14.7   8.4-13.2  as 2

Every one of the ten paths runs between two gated trees that part at or near
the root, with 145 to 178 ps unshared on each side, so the derate alone
costs 14.6 to 17.4 ps. Paths 1 and 3 fail the clock report's bounds of 10 ps
on the worst path and 15 ps on each of the ten.

Clock network power
-------------------

Sign-off's power at the workload under the new limits is 24.155 mW (TT,
spares included), 0.96 mW above r33's 23.195 mW by the SRAM powers alone.
The power report (``make power-report``) gives the clock network::

    class          mW     share
    clock network  2.923  12.1%
      buffers and inverters (678)  internal 1.308, switching 1.503 mW
      clock gates (153)            internal 0.096, switching 0.016 mW

The switching power is that of the clock wires and the pins that the tree
drives, the register clock pins among them. The registers' own clock-pin
power is part of their internal power (6.162 mW for all registers) and is not
split out by Liberty. The static drop is 0.252% on VDD and 0.315% on VSS.

The headroom under the 25.0 mW bound is 0.845 mW. Copies of every gate took
the workload power up by about 2.1 mW in release 1.1 (r15, r16).
