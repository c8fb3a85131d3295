r32: first layout at 800 ps
===========================

The RTL of commit 640c76f (release 2.1's function in the RTL) went through
the unchanged flow with ``clk`` at 800 ps (constraints of c18beb4), at 8
threads. Synthesis estimated the clock met with 4 ps to spare, with 48,940
cells and 5.9% SLVT. The whole flow, synthesis to the final database, took
about two minutes. Sign-off ran on the result with ``-j 4`` into a folder of
its own (31 minutes).

Placed timing
-------------

At detailed placement, with ideal clocks, scan flip-flops, clock gates,
derate and uncertainty, the worst setup slack at SS is +6.8 ps and no
endpoint fails, so the placed timing is within the 40 ps that RTL freeze asks
for and the RTL needed no change. The stage report counts the endpoints
within 40 ps by unit::

    setup endpoints < 40 ps      count  worst ps
    u_update.u_pre                  30      16.8
    u_update.u_tracker              16       6.8
    u_update.g_lane                  8      27.0
    u_update.u_search                2      15.2
    u_update.u_sched                 1      36.2
    u_cov                            1      36.5

The ring crossings from the node's address to the read data are bounded by
888.888 ps and lead the slow corner's list at +61 to +97 ps; with the bound
kept at its handshake figure they form no class of their own.

Routed layout
-------------

Sign-off's verdict was SIGNOFF FAIL on two checks, ``clocks`` and
``record``::

    fail slew/func/TT: 61.36 ps (at most 60), u_dlbus.stage2[122]$_DFF_P_/CLK; 49 of 10980 pins over
    fail period_ns: 0.8, recorded as 0.88889 (within 0.0178)

``record`` compares with release 2.1's figures and is rewritten by the
record run. The clock slew comes from the delay buffer that the flow puts in
front of each leaf of the bus's middle stage: a BUFx4 drove 49 registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
   * - Setup at SS, func and shift
     - +22.6 ps and +82.6 ps
   * - Hold at FF
     - +2.1 ps
   * - Accumulator loop at SS, setup and hold at FF
     - +39.9 ps and +13.7 ps, no exception
   * - Power at the workload, TT
     - 23.145 mW (leakage 0.721 mW)
   * - Static IR drop
     - 0.29% (2.05 mV)
   * - Port register skew
     - 31.1 ps (at most 40 ps)
   * - SLVT share
     - 4.8% (2,664 of 55,197 cells)
   * - Placed cells, with the 868 spares
     - 55,202, hold cells 1,232
   * - Global route
     - 1 gcell edge one track over (release 2.1: 8)

Clock report
------------

The clock report on sign-off's parasitics found the worst setup path losing
28.6 ps to skew after CRPR (release 2.1: 12.1 ps)::

    path  slack ps  launch ps capture ps  skew ps  CRPR ps  lost ps
    1         22.6      293.0      236.5     56.5     27.9     28.6
          u_chan_est.u_cs_gate.u_icg > u_chan_est.u_v_gate.u_icg

Both gates hang from one leaf buffer. Below it the launch side has 112 ps
(the gate of 319 registers, a BUFx16f and a BUFx10) and the capture side
81 ps (175 registers), so the trees differ by about 20 ps before the derate.
At 800 ps the repairs leave many paths within a few picoseconds of the
worst, and the worst is then one that loses much skew.

The report also put the tree of ``u_capture.u_in_gate.u_icg`` 19.6 ps ahead
of the core mean, beyond the plan's 15 ps. All 120 of its registers are
input port registers (``u_capture.in_*``), which lead by plan, so the clock
report now counts a gate that clocks port registers alone with the port
branches, as it did the gate copies named ``*_port``. The core trees then
stand from -9.7 to +9.3 ps.

What followed
-------------

Run r33: a stronger delay buffer at large bus leaves, and a setup target of
40 ps for the repair on the routed layout.
