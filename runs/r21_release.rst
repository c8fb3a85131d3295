r21: release 1.3
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
319899f with an empty build folder, on 4 sign-off jobs and 8 layout threads.
It rebuilt release 1.2's layout from the committed netlist, with the same
base DEF as release 1.2's runs (MD5 21417352601a35c21764dc13cc443b06), ran
the ECO stage on it, and took about 45 minutes.

Release run
-----------

The sign-off command held the release bars, with nothing open, and gave
SIGNOFF PASS; ``frozen`` held the base layers, pins and outline of release
1.2's routed database, and ``record`` held every figure to
``runs/signoff.csv`` of the record run r20. The summary, in the order the
checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  frozen       3 of 3 items passed, 147 s
    PASS  crossings    5 of 5 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  macros       11 of 11 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 489 s
    PASS  electrical   13 of 13 items passed, 490 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  corners      11 of 11 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 638 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  equiv        6 of 6 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 1011 s
    PASS  clocks       16 of 16 items passed, 1012 s
    PASS  constrained  19 of 19 items passed, 1012 s
    PASS  sdc          21 of 21 items passed, 1012 s
    PASS  routing      5 of 5 items passed, 1058 s
    PASS  bench        13 of 13 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1433 s
    PASS  gatesim      18 of 18 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  mutants      2 of 2 items passed, 1678 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS garwolin_bmt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

``make signoff`` then ran the project's checks, which stopped at the clock
report, and ``make -k checks`` ran the rest on the same layout::

    FOURSTATE PASS                       (RTL and the ECO's final netlist)
    NETLIST CHECK PASS                   (16 chains, the spares outside them)
    SCAN SHIFT PASS                      (all 16 chains)
    CLOCK REPORT FAIL at FF (2 found)    (SRAM lead 44.0 and 44.4 ps against 45, as in r19)
    HANDOFF SDC PASS: 4 views time alike with the hand-off and the committed SDC,
      with every port timed and no negative slack
    VIEWS READBACK PASS at SS and at FF
    lef pin check PASS: 804 pins and 1006 shapes equal to release 1.0's
    views manifest check PASS: 15 views equal to the committed manifest
    REVISION TIES PASS on the nine base stages (0x01) and the ECO (0x02)
    SPARES PASS on the six base stages and the ECO, 62 groups, 868 cells, 10 used

The ECO stage's report in this clone gave the same spares, nets and
``[frozen]`` figures as r20: cells added, removed, resized and moved 0, and
26 nets rerouted. CI passed 17 of 17 steps in a fresh clone of 319899f with
an empty HOME.
