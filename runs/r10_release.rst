r10: release run
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
3a8c537 with an empty build folder, on 4 sign-off jobs and 8 layout threads,
and took 43 minutes. The sign-off command held the release bars, with
nothing open in ``signoff/pending``, and gave SIGNOFF PASS. Every own check
passed on the same layout. Since r09 only the records and the copy of the
GDS into the views changed: the delivered GDS now has its stream dates
cleared, so that the manifest repeats from build to build.

The sign-off command's summary, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  slack        36 of 36 items passed, 381 s
    PASS  rtl          7 of 7 items passed, 652 s
    PASS  bench        13 of 13 items passed, 786 s
    PASS  clocks       16 of 16 items passed, 1004 s
    PASS  coverage     3 of 3 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  gatesim      18 of 18 items passed, 1531 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  mutants      2 of 2 items passed, 1713 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run has ``release`` true and no check left out. The
checks that were not applicable have nothing to judge here: no earlier layout
is frozen, the kit has no antenna rules, no view is committed for
``rebuilt``, no hardened block is listed for ``levels``, and no fault list
is given.

Every figure equals that of r09, and ``record`` held them to
``runs/signoff.csv``. The project's own checks gave the lines of r09::

    FOURSTATE PASS                       (RTL and final netlist)
    vt: 2519 SLVT of 60199 cells, 4.2% (at most 35%)
    NETLIST CHECK PASS
    SCAN SHIFT PASS                      (all 16 chains)
    ACC LOOP PASS at SS and FF: +109.9 and +458.1 ps setup, +39.8 and +14.3 ps hold
    CLOCK REPORT PASS at SS, and at FF with every SRAM clock at least 45 ps ahead
    HANDOFF SDC PASS: 4 views time alike with the hand-off and the committed SDC
    VIEWS READBACK PASS at SS and at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
   * - Setup slack, func, SS / TT / FF
     - +51.5 / +210.8 / +278.5 ps
   * - Setup slack, shift, SS
     - +157.5 ps
   * - Hold slack, FF / TT / SS
     - +5.8 / +11.2 / +19.9 ps
   * - Port register skew, clk, SS
     - 13.1 ps
   * - Clock insertion delay of clk, SS / FF
     - 265.0 / 158.5 ps (mean register arrival)
   * - Clock insertion delay of ring_clk, SS / FF
     - 113.3 / 65.1 ps
   * - Placed cells, registers
     - 60,199, 10,987
   * - Power at the workload, TT
     - 23.6 mW, 10.0 mW of it in the SRAMs
   * - Static IR drop, worst rail
     - 0.29% (2.04 mV)
   * - Router violations, DRC beyond a stock block
     - 0, 0
   * - Coverage, mutants
     - 97.8% lines, 95.3% branches, 30 of 30
   * - Subcarriers per cycle
     - 1.0

Views
-----

``make views`` wrote the views into ``build/views`` and their manifest into
``runs/views.manifest``, which is committed from this run. Every checksum,
the GDS's among them, equals that of a build of the same layout in a working
tree, so the views repeat. The earlier manifest of r09 was written before the
GDS dates were cleared, and its GDS checksum cannot be repeated.

The read-back check read, in a fresh timer session a corner with the kit's
libraries: the kit's technology and cell LEF, the SRAM LEF and the block's
LEF (a BLOCK of 132.678 x 185.760 um with 802 signal pins, the same as the
Liberty and the netlist), the functional and shift Liberty of the corner
(802 pins and 3,208 arcs each, with setup and hold arcs on every scan input
and clock-to-output arcs on every scan output), the routed netlist (60,204
instances, none without a timing view) and the corner's SPEF (67,669 nets, no
loaded net without parasitics). The kit's own Liberty gave its 20 known
STA-1212 warnings. Not read back: the GDS, which no timer reads and whose
layout sign-off judged in ``drc`` and ``lvs``, and the block's views inside a
chip-level netlist, since there is no chip top here. The hand-off SDC was read
only by the OpenSTA timer of the check.
