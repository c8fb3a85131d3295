r27: release 2.0, release run
=============================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the build
commit f2e5919, with an empty build folder, at 8 threads, took 54 minutes.
The layout's DEF equals that of the record run r26 (MD5 ade6c375...), and
the views equal the committed ``runs/views.manifest``.

::

    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    note: survivor 25 (all): rtl/bmt_sched.sv:158: u_update.u_sched.countdown_n[241] stuck at 0

The own checks, as ``make signoff`` ends::

    views                        PASS
    signoff-run                  PASS
    fourstate                    PASS
    fourstate-netlist            PASS
    netlist-check                PASS
    scan-shift                   PASS
    loop-report                  PASS
    clock-report                 FAIL
    hold-report                  PASS
    inverter-report              PASS
    handoff-sdc-check            PASS
    views-readback               PASS
    lef-pin-check                PASS
    views-manifest-check         PASS
    revision-check               PASS
    spare-check                  PASS
    signoff                      FAIL
    15 passed, 1 failed

The clock report failed at SS alone, on the miss that ``tb/pending`` lists::

    setup path 1 loses 12.1 ps to skew after CRPR, more than 10 ps
    CLOCK REPORT FAIL at SS (1 found)

The check is one make target for both corners, and make stopped it after
the SS report failed, so the FF report did not run inside ``make signoff``.
It was run afterwards in the same clone (``make build/checks/clocks_FF.rpt``)
and passed, with every SRAM clock 51.8 to 57.9 ps ahead of the earliest
register on its inputs and the clock plan held (core trees -5.2 to +6.7 ps,
ungated registers +0.4 ps). That each step runs only until its first failing
part is a weakness of the check summary, which the commit after the release
mends. The figures are those of r26. CI (``.ci/run`` in a clean clone of f2e5919, with an empty
HOME, ``PNR_THREADS=4``) passed 15 of 15 steps.

Not run: no second set of RC rules (the kit has one), no silicon, and no
full sign-off of an ECO on this layout; ``tests/cases/eco_revision`` was
signed off in part (lock, design, bench, frozen) on an earlier 2.0 layout
only.
