r06: sign-off checks on the first routed layout
==============================================

The sign-off groups ``slack``, ``electrical`` and ``clocks`` ran on the final
DEF of r05, from a copy of the project's configuration whose files name this
layout's DEF and GDS. They cover both modes at SS, TT and FF on sign-off's
own extraction, and all three passed. A second run took the layout checks.

From the run's summary::

    PASS  electrical   13 of 13 items passed, 257 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 678 s
    figures: period_ns=0.88889 setup_slack_ns=0.041682 hold_slack_ns=0.006097

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow's final report
   * - Setup WNS, func, SS
     - +41.7 ps
     - +34.2 ps
   * - Hold WNS, FF
     - +6.1 ps
     - +6.0 ps
   * - Hold WNS, SS
     - +8.6 ps
     - +9.6 ps
   * - Mean clk arrival, SS / FF
     - 270.5 / 161.1 ps
     - 271.0 / 161.0 ps
   * - Register skew of clk
     - 28.0 ps
     - 28.9 ps at SS
   * - Port register skew, SS (limit 44.4 ps)
     - 13.0 ps
     - -
   * - Worst clock pin slew, TT (limit 60 ps)
     - 28.9 ps
     - -

The worst setup path runs from the scheduler's ``r1_wdata[160]`` register
into the metric precompute's ``u_pre.g_pair[4].difference_1[31]``. The worst hold ends are
scan inputs next to each other in a chain (``u_regs.g_user_cfg[60]`` to
``[61]`` at FF). No SRAM input is among the worst hold ends. Paths through the
SRAMs rest on their typical-only views and are estimates.

The flow's final report reads each corner's parasitics separately, and its
hold figure at FF matches sign-off's to 0.1 ps. Its setup figure is 7.5 ps
more pessimistic.

Layout checks
-------------

``placement``, ``macros``, ``grid`` and ``routing`` passed and ``antenna`` had
nothing to judge, since the kit has no antenna rules. The router's checker
found no violation, and the trace found no open among 67,780 signal nets, no
short and no net above M7. Sign-off counted 59,927 placed cells of
9,212 um2 and 57.3% utilization, with no cell farther than 12.4 um from a
tap.

Not run
-------

DRC and LVS on the GDS, power and IR drop, equivalence, crossings, the
constraint checks and the bench on the netlist. The accumulator loop report
was not made.
