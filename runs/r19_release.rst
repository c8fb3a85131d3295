r19: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
c272f1d with an empty build folder, on 4 sign-off jobs and 8 layout threads.
It built the layout of r18 to the byte (the same DEF checksum as the record
run's) and took 45 minutes.

Release run
-----------

The sign-off command held the release bars, with nothing open, and gave
SIGNOFF PASS; ``record`` held every figure to ``runs/signoff.csv`` of the
record run r18. The checks that were not applicable have nothing to judge
here: no earlier layout is frozen, the kit has no antenna rules, no view is
committed for ``rebuilt``, no hardened block is listed for ``levels``, and no
fault list is given. The summary, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  parasitics   3 of 3 items passed, 498 s
    PASS  electrical   13 of 13 items passed, 499 s
    PASS  slack        36 of 36 items passed, 500 s
    PASS  corners      11 of 11 items passed, 500 s
    PASS  crossings    5 of 5 items passed, 645 s
    PASS  routing      5 of 5 items passed, 742 s
    PASS  macros       11 of 11 items passed, 742 s
    PASS  rtl          7 of 7 items passed, 816 s
    PASS  power        4 of 4 items passed, 1209 s
    PASS  bench        13 of 13 items passed, 1212 s
    PASS  clocks       16 of 16 items passed, 1354 s
    PASS  constrained  19 of 19 items passed, 1354 s
    PASS  exceptions   3 of 3 items passed, 1354 s
    PASS  sdc          21 of 21 items passed, 1355 s
    PASS  coverage     3 of 3 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1559 s
    PASS  gatesim      18 of 18 items passed, 1695 s
    PASS  drc          3 of 3 items passed, 1776 s
    PASS  mutants      2 of 2 items passed, 1851 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff`` then ran the project's checks, which stopped at the clock
report, and ``make -k checks`` ran the rest on the same layout::

    FOURSTATE PASS                       (RTL and final netlist)
    vt: 1824 SLVT of 59085 cells, 3.1% (at most 35%)
    NETLIST CHECK PASS                   (16 chains, 124 spare flops outside them)
    SCAN SHIFT PASS                      (all 16 chains, 701 to 739 flops and 76)
    ACC LOOP PASS at SS and FF: +79.9 and +435.5 ps setup, +55.6 and +19.9 ps hold
    CLOCK REPORT FAIL at FF (2 found)    (SRAM lead 44.0 and 44.4 ps against 45)
    HANDOFF SDC PASS: 4 views time alike with the hand-off and the committed SDC,
      with every port timed and no negative slack
    VIEWS READBACK FAIL at SS and FF     (753 open outputs taken for loaded nets)
    lef pin check PASS: 804 pins and 1006 shapes equal to release 1.0's
    views manifest check PASS: 15 views equal to the committed manifest

The read-back failure was the check's own: the spares' open outputs, which
the timer joins to no net, and the unused revision ties, whose escaped names
it did not find. With the check mended in f27c320, ``make views-readback`` on
the same views, in the same clone, passed at SS and FF with no loaded net
unannotated and 1,065 unloaded outputs. ``make revision-check`` passed on
all nine stages and ``make spare-check`` on all six, 62 groups and 868
cells without a fault.

The SRAM lead stays missed, as r18 describes. Hold at FF in sign-off, which
times the SRAM inputs with their derated typical views, passes at +6.9 ps.
