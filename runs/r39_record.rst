r39: release 3.1, record run
============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 2ac3f21 with
an empty build folder, at 4 threads for the layout and ``-j 4`` for
sign-off. The clone has no lock folder beside it, so ``lock`` was not
applicable. The layout is trial E of r36, and its DEF (MD5 278a76e9...)
equals E's and that of a build of 45a6eec, whose additions are off by
default. Sign-off's verdict::

    SIGNOFF PASS garwolin_bmt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=48935 cell_area_um2=8989.5 wire_length_um=4.5662e+05 power_mw=24.59 period_ns=0.8
             setup_slack_ns=0.041382 hold_slack_ns=0.003719

The project's steps, as ``make signoff`` ends::

    signoff-run                  PASS
    views                        PASS
    bench-888                    PASS
    ...                          PASS
    clock-report                 FAIL
    views-manifest-check         FAIL
    16 passed, 2 failed

``views-manifest-check`` compared the new views with 3.0's committed
manifest, as a record run of a new layout must. This run's manifest is now
``runs/views.manifest``; its header names ``runs/signoff.csv``, which the
record wrote, as the one file that differs from 2ac3f21. The LEF's digest is
3.0's. The clock report fails on the listed miss ``setup_skew``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (r33, old limits)
     - 3.1 (r39)
   * - Setup at SS, func and shift
     - +44.1, +78.9 ps
     - +41.4, +77.5 ps
   * - Hold at FF, func and shift
     - +1.0 ps
     - +3.7 ps
   * - Power at the workload, TT, 1.25 GHz (1.125 GHz chip)
     - 23.195 mW; 24.155 mW under the new limits (r35)
     - 24.590 mW (22.205 mW)
   * - Clock network
     - 2.923 mW, 678 buffers and 153 gates
     - 3.480 mW, 723 buffers and 233 gates
   * - Static drop, VDD and VSS
     - 0.252%, 0.315% under the new limits (r35)
     - 0.267%, 0.315%
   * - Hold cells
     - 1,159
     - 441
   * - Cells, spares aside; SLVT
     - 54,221; 5.5%
     - 53,563; 5.2% (2,827 of 54,431)
   * - Port register skew at SS
     - 26.8 ps
     - 11.2 ps
   * - SRAM clock lead at FF
     - 52.3 ps
     - 52.9 ps
   * - Accumulator loop, setup SS and FF, hold SS and FF
     - +49.1, +382.2, +37.7, +11.6 ps
     - +55.3, +382.6, +56.1, +20.6 ps
   * - Scan chains
     - 704 to 747 and 76
     - 701 to 746 and 76
   * - Skew lost, worst path and worst of ten at SS
     - 31.2, 31.2 ps
     - 20.2, 30.0 ps
   * - Gated trees against their mean, SS and FF
     - -10.0 to +9.9, -10.2 to +5.7 ps
     - -10.9 to +8.0, -5.5 to +7.5 ps
   * - Global route, first pass
     - 8 edges
     - 7 edges

Bench 11 of 11 at 800 ps in sign-off and at 888.888 ps in ``make
bench-888``, coverage 97.798% of lines and 95.652% of branches, mutants 30
of 30 and 20 of 20, 1.0 subcarriers per cycle. Sign-off's equivalence check
of the final netlist against the synthesized one passed with the 80 gate
copies in it.

The clock report at SS on sign-off's parasitics::

    path  slack  common cell        L      C      lost  gates
    1      41.4  clkbuf_2_2__f_clk  122.7  114.3  20.2  u_sched.u_r_wdata_gate > u_pre.u_gate_1 copy 2
    2      43.9  clkbuf_leaf_18_clk  86.1   80.0  14.4  u_pre.u_gate_1 > u_pre.u_gate_2
    3      43.9  clkbuf_1_0_0_clk   169.1  157.9  27.6  u_search.u_issue_gate > g_lane[0] u_gate_1
    7      45.1  clkbuf_leaf_15_clk  82.3   78.7  11.6  u_chan_est.u_cs_gate copy 1 > u_v_gate
    10     46.3  port clk           261.8  257.8  30.0  u_capture.u_frame_gate port copy > u_chan_est.u_cs_gate copy 2

Where the two sides share a leaf buffer of the copies' tree (paths 2, 5 and
7), L and C are 79 to 86 ps and the path loses 11.6 to 14.4 ps. Where they
part higher (1, 3, 4, 6, 8 to 10), they lose 18.6 to 30.0 ps. Path 10 shares
only the clk pin, because the port branch and the core tree part there.

The clock network draws 0.56 mW more than 3.0's, from the copies and the
tree bound together, which were not priced apart on this layout. The block as
a whole draws 0.435 mW more than 3.0 under the same limits (24.155 mW, r35),
so the other classes fell by 0.12 mW, with 718 fewer hold cells among the
changes.

The clock plan's miss of 3.0 is gone. That tree,
``u_update.g_lane[1].u_lane.u_gate_2`` (43 registers, depth 2), had 40.0 ps
of insertion below its gate at FF in 3.0, as on this layout (38.3 ps), so the
tree itself did not change; its gate hung early in the core tree, which the
tree builder balanced only to about 20 ps. Under the 10 ps bound the gate
hangs later, and the tree stands 2.9 ps after the mean register at FF (3.0:
9.2 ps before it), every core gated tree within -5.5 and +7.5 ps of the
gated mean.

Not checked or not met
----------------------

- The routed repair (``flow/eco.tcl``) loads the routed design without the
  flow's dont-use list, so 24 of the hold cells that it adds are
  HB1xp67_ASAP7_75t_R, which ``DONT_USE_CELLS`` bars (the repair stage's
  database, ``5_4_eco.odb``). The 417 hold cells of the tree stage are LVT
  until the leakage recovery. Hold and sign-off pass; the flow is not changed
  in this release, because the change would move the layout.
- The lost skew misses its targets (``tb/pending``, ``setup_skew``), and
  global route ends with 7 edges over (``grt_overflow``).
