r34: release 3.0, release run
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of the build
commit 4955321 beside the lock's folder, with an empty build folder, at 8
threads for the layout and ``-j 4`` for sign-off, and took 59 minutes. The DEF equals the record
run r33's (MD5 426b48a7...), and ``base-layout-check`` is not part of the
run, because no ECO is shipped. Sign-off's verdict::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=48935 cell_area_um2=9001.6 wire_length_um=4.5632e+05 power_mw=23.195 period_ns=0.8
             setup_slack_ns=0.044104 hold_slack_ns=0.000975

``lock`` compared the locked files and passed, which r33, run where the
lock's folder is not found, could not. ``record`` held every figure to
``runs/signoff.csv`` as r33 wrote it. The project's steps, as ``make
signoff`` ends::

    signoff-run                  PASS
    views                        PASS
    bench-888                    PASS
    fourstate                    PASS
    fourstate-netlist            PASS
    netlist-check                PASS
    scan-shift                   PASS
    loop-report                  PASS
    clock-report                 FAIL
    hold-report                  PASS
    power-report                 PASS
    inverter-report              PASS
    handoff-sdc-check            PASS
    views-readback               PASS
    lef-pin-check                PASS
    views-manifest-check         PASS
    revision-check               PASS
    spare-check                  PASS
    17 passed, 1 failed

The clock report's failing items are the two listed misses of r33: the worst
func setup path at SS loses 31.2 ps to skew after CRPR, and one core gated
tree stands 10.2 ps before the core mean at FF. The views equal the
committed ``runs/views.manifest``.

Cause of the lost skew
----------------------

The timer's full clock path of path 1 (``u_update.u_pre.g_pair[0].sum_1[3]``
to ``terms_n[162]``) on this run's SS parasitics shows where the 31.2 ps
come from. Launch and capture share the tree down to ``clkbuf_leaf_0_clk``,
140.6 ps late and 120.5 ps early, which gives the 20.1 ps of CRPR. Below it
each side has a delay buffer of ``CLOCK_SKEW_GATES``, its clock gate and
three buffer levels::

    launch  clock_skew5020 36.9, u_pre.u_gate_1 21.4, buffers 35.7 34.3 40.1, wire 1.9   170.3 ps late
    capture clock_skew5021 30.8, u_pre.u_gate_2 17.2, buffers 27.3 31.8 31.5, wire 0.5   139.1 ps early

With about 155 ps unshared on each side, the 5% derate alone costs about
15 ps, and the launch side's leaf (BUFx10 with 29 sinks, 40.1 ps) is slower
than the capture side's (BUFx12f with 28 sinks, 31.5 ps). The delay buffers
that 0c1da5a puts in front of both gates add unshared delay to a path
between two delayed gates. Gates that branch from the root leaf with trees
of about 800 registers leave too much unshared delay for 10 ps; the target
needs the gated trees of neighbouring pipeline stages to share their upper
levels, which this release does not do.

``.ci/run`` passed on the build commit in a clean clone with an empty home
folder (every step of ``make ci``). No layout was built besides the release
run's own.
