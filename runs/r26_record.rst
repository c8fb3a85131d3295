r26: release 2.0, record run
============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c79bb1a,
with an empty build folder, built the layout from ``rtl/`` at 8 threads,
wrote the views and ran sign-off and every own check. The layout's DEF was
byte for byte that of layout e18 of r24 (MD5 ade6c375...). Sign-off wrote
its figures to ``runs/signoff.csv``, which the build commit of release 2.0
carries, together with this run's ``runs/views.manifest``.

::

    SIGNOFF PASS garwolin_bmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=48901 cell_area_um2=8972.6 power_mw=22.156 setup_slack_ns=0.04138 hold_slack_ns=0.001555

The own checks, one line each as ``make signoff`` ends::

    views                        PASS
    signoff-run                  PASS
    fourstate                    PASS
    fourstate-netlist            PASS
    netlist-check                PASS
    scan-shift                   PASS
    loop-report                  PASS
    clock-report                 FAIL
    handoff-sdc-check            PASS
    views-readback               PASS
    lef-pin-check                PASS
    views-manifest-check         FAIL
    revision-check               PASS
    spare-check                  PASS
    signoff                      FAIL
    12 passed, 2 failed

The clock report failed at SS on the skew that the worst setup path loses
(12.1 ps against 10 ps), the miss that ``tb/pending`` lists, and make then
left its FF half unrun. The FF report on the same layout and parasitics (e18
of r24, and the release run r27 afterwards) passed, with every SRAM at least
51.8 ps ahead of the registers on its inputs, and the clock plan held at
both corners. With the plan's bound at FF set to
5 ps on make's command line (``CLOCK_PLAN_TOLERANCE_FF=5``) the same report
failed, as it must: "a core gated tree stands 6.7 ps from the core mean,
more than the plan's 5 ps". The manifest check failed because the
committed manifest was still release 1.3's; the build commit carries this
run's. The hold and inverter reports were not yet among the checks of
``make signoff`` in this commit; they were run afterwards in the same clone
and joined the checks in the build commit::

    class            cells  endpoints  worst slack ps
    bus stages         120        126            17.8
    scan               147        147             9.9
    port registers     255        255            21.1
    gated-tree skew    481       1720            11.3
    other                0          0               -
    total             1003       2248             9.9
    HOLD REPORT PASS at FF: 1003 hold cells, as many as the netlist's hold* instances
    FLOP INVERTERS PASS: 2573 inverters behind 10979 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r21)
     - Release 2.0 (r26)
   * - Setup, func at SS
     - +37.0 ps
     - +41.4 ps
   * - Setup, shift at SS
     - +45.7 ps
     - +82.9 ps
   * - Hold at FF, func and shift
     - +6.9 ps
     - +1.6 ps
   * - Power at the workload, TT
     - 22.503 mW
     - 22.156 mW
   * - Placed cells, with the spares
     - 59,085
     - 55,027
   * - Spare cells
     - 868 in 62 groups
     - 910 in 65 groups, every row site within 14.5 um
   * - Hold cells
     - 2,793
     - 1,003
   * - Cell area
     - 9,141 um2
     - 8,973 um2
   * - Synthesis
     - 51,398 cells
     - 48,901 cells
   * - Port register skew at SS
     - 16.5 ps
     - 34.7 ps (at most 44.4 ps)
   * - Static IR drop, worst rail
     - 0.29%
     - 0.29%
   * - Scan chains
     - 16, 701 to 739 and 76
     - 16, 708 to 744 and 76

The port register skew rose because the lagging capture gate of the metric
precompute clocks registers that sign-off counts among the port registers
(``u_update.u_pre.terms_n``); they stand 35 ps after the mean at SS, within
sign-off's bound of 44.4 ps.
