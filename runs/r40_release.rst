r40: release 3.1, release run
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of the build
commit cad5e89 beside the lock's folder, with an empty build folder, at 4
threads for the layout and ``-j 4`` for sign-off. The DEF equals the record
run r39's (MD5 278a76e9...). Sign-off's verdict::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=48935 cell_area_um2=8989.5 wire_length_um=4.5662e+05 power_mw=24.59 period_ns=0.8
             setup_slack_ns=0.041382 hold_slack_ns=0.003719

``lock`` compared the locked files, the limits that state the block at
1.25 GHz among them, and ``record`` held every figure to ``runs/signoff.csv``
as r39 wrote it. The project's steps, as ``make signoff`` ends::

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

The clock report fails on the listed miss ``setup_skew``, with r39's
figures. The views equal the committed ``runs/views.manifest``.

``.ci/run`` passed on cad5e89 in a clean clone with an empty home folder
(every step of ``make ci``, 16 of 16).
