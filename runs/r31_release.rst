r31: release 2.1, release run
=============================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the build
commit 8d7c8ff, with an empty build folder, at 8 threads for the layout
and ``-j 4`` for sign-off, took 1 h 28 min. The main layout's DEF equals
release 2.0's (``base-layout-check``: MD5 ade6c375...), the ECO's DEF
equals that of the record run r30 (MD5 3b08eebc...), and the views equal
the committed ``runs/views.manifest``. Sign-off's verdicts, with the
figures lines cut to the main figures::

    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=48901 cell_area_um2=8972.6 power_mw=22.156 setup_slack_ns=0.04138 hold_slack_ns=0.001555

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS garwolin_bmt-full: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=48743 cell_area_um2=8972.6 wire_length_um=4.5402e+05 power_mw=22.158 setup_slack_ns=0.041365 hold_slack_ns=0.001555

``record`` held every figure of both configurations to ``runs/signoff.csv``
as r30 wrote it. The ECO's steps and the project's checks, as ``make
signoff`` ends::

    equivalence-eco              PASS
    eco-signoff-run              PASS
    eco-report                   PASS
    eco-revision-check           PASS
    eco-spare-check              PASS
    eco-scan-shift               PASS
    6 passed, 0 failed

    signoff-run                  PASS
    eco-signoff-full             PASS
    views                        PASS
    base-layout-check            PASS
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
    17 passed, 1 failed

The clock report failed at SS on the miss that ``tb/pending`` lists, and
its FF half ran and passed::

    setup path 1 loses 12.1 ps to skew after CRPR, more than 10 ps
    CLOCK REPORT FAIL at SS (1 found)
    CLOCK REPORT PASS at FF, every SRAM clock at least 45 ps ahead of the registers on its inputs

Other lines of the run::

    REVISION TIES PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.odb, revision 0x03, 0 faults
    SPARES PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.odb, 65 groups, 910 cells, 8 used, 0 faults
    NETLIST CHECK PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.v
    SCAN SHIFT PASS
    HOLD REPORT PASS at FF: 1003 hold cells, as many as the netlist's hold* instances
    lef pin check PASS: size 132.678 x 185.76 um, 804 pins and 1006 shapes equal to the reference
    views manifest check PASS: 15 views, every size and sha256 equal to the committed manifest

The figures are those of r30. ``make`` exits with status 2, on the clock
report's listed miss alone.
