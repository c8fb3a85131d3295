r09: whole sign-off after the review of the signed-off layout
=============================================================

A review of the layout of r08 asked for six changes, and this run signs off
the block with all of them. ``make signoff SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit dd58155 with an empty build folder, on 4 sign-off jobs
and 8 layout threads, and took 49 minutes in all. It gave SIGNOFF PASS, and
every own check passed on the same layout.

What changed since r08
----------------------

- The outline is a committed setting of the flow (``DIE_AREA`` and
  ``CORE_AREA`` in ``flow/config.mk``). The floorplan generator no longer
  sizes it from the netlist, and stops when a netlist does not fit. The
  locked limits now hold the outline as a goal on die area.
- The RTL changed after its freeze at 74c6750, for this review. The 24 sum
  register bits of the estimate and covariance trees that were always 0 are
  gone: the top column of each registered sum and carry pair takes one
  register bit. Bit 24 of the tracker's two low gain products only repeated
  bit 23, and both registers are now 24 bits wide. Synthesis keeps 10,987
  registers instead of 11,013.
- The interface states the ring reply latency and the core and ring reset
  windows in ``ring_clk`` cycles, and the bench places a reset in every cycle
  of each window. The two mutants that survived in r08 are caught.
- ``make views`` writes a self-contained SDC of each mode and corner, Liberty
  views of the shift mode next to the functional ones, the accumulator loop
  reports on the delivered parasitics, and a manifest of the views.
- The equivalence targets are named after the step.

The outline and the macro and pin placement are those of r08. On the new
netlist the floorplan generator prints a starting utilization of 53.90%.

Sign-off
--------

The sign-off command's summary, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  slack        36 of 36 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 758 s
    PASS  bench        13 of 13 items passed, 1091 s
    PASS  clocks       16 of 16 items passed, 1184 s
    PASS  ir           2 of 2 items passed, 1316 s
    PASS  gatesim      18 of 18 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 1901 s
    PASS  mutants      2 of 2 items passed, 1969 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS garwolin_bmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record, and the new
``runs/signoff.csv`` comes from this run. The other checks that were not
applicable have nothing to judge here, as in r08.

The project's own checks on the same layout::

    FOURSTATE PASS                       (RTL and final netlist)
    vt: 2519 SLVT of 60199 cells, 4.2% (at most 35%)
    pass-through: 272 of 272 bits with exactly 3 flops and only buffers between
    chains: 10987 flops, lengths 727 to 728 (x15) 76 (at most 800 each)
    NETLIST CHECK PASS
    SCAN SHIFT PASS                      (all 16 chains)
    worst setup slack 109.9 ps, worst hold slack 39.8 ps  (accumulator loop, SS)
    worst setup slack 458.1 ps, worst hold slack 14.3 ps  (accumulator loop, FF)
    ACC LOOP PASS: no exception and no missing endpoint   (SS and FF)
    CLOCK REPORT PASS at SS
    CLOCK REPORT PASS at FF, every SRAM clock at least 45 ps ahead (54.5 to 57.2 ps)
    HANDOFF SDC PASS: 4 views time alike with the hand-off and the committed SDC
    VIEWS READBACK PASS at SS
    VIEWS READBACK PASS at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup slack, func, SS / TT / FF
     - +41.7 / +210.1 / +278.9 ps
     - +51.5 / +210.8 / +278.5 ps
   * - Setup slack, shift, SS
     - +140.9 ps
     - +157.5 ps
   * - Hold slack, FF / TT / SS
     - +6.1 / +7.6 / +8.6 ps
     - +5.8 / +11.2 / +19.9 ps
   * - Port register skew, clk, SS
     - 13.0 ps
     - 13.1 ps
   * - Clock pin slew
     - 28.9 ps
     - 29.0 ps
   * - Registers, synthesis cells, placed cells
     - 11,013, 51,384, 59,927
     - 10,987, 51,480, 60,199
   * - Cell area, utilization routed
     - 9,212 um2, 57.3%
     - 9,207 um2, 57.3%
   * - Power at the workload, TT
     - 23.5 mW
     - 23.6 mW
   * - Static IR drop, worst rail
     - 0.29% (2.03 mV)
     - 0.29% (2.04 mV)
   * - Router violations, DRC beyond a stock block
     - 0, 0
     - 0, 0
   * - Line and branch coverage
     - 97.8%, 95.3%
     - 97.8%, 95.3%
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 100%
     - 100% (30 of 30), 100% (20 of 20)
   * - Subcarriers per cycle
     - 1.0
     - 1.0
   * - Accumulator loop setup and hold, SS / FF
     - +89.6 and +43.7 / +440.1 and +19.3 ps
     - +109.9 and +39.8 / +458.1 and +14.3 ps

Synthesis gives 96 more cells than in r08 although it keeps 26 fewer
registers. The tree change alone gave 51,243 cells, and the count moved to
51,480 with the tracker change, which only narrows two registers by one bit,
so the difference is the synthesis result moving and not logic added. The
placed count grows by 272 cells. The flow still repeats exactly: the
hand-off SDC check of this run gave the same slacks to the last digit as a
build of the same commit in the working tree.

Hand-off views
--------------

The reference pins that the port budgets count from differ between SS and FF
in both modes, so each mode has one hand-off SDC a corner. The check timed
each of them on the views alone (routed netlist, the flow's parasitics, the
kit's Liberty) against the committed SDC, in separate sessions:

.. list-table::
   :header-rows: 1

   * - View
     - Setup, committed / hand-off
     - Hold, committed / hand-off
     - Endpoints
   * - func, SS
     - 46.516 / 46.516 ps
     - 19.909 / 19.909 ps
     - 46,700
   * - func, FF
     - 276.433 / 276.433 ps
     - 6.200 / 6.200 ps
     - 46,700
   * - shift, SS
     - 543.964 / 543.964 ps
     - 26.415 / 26.415 ps
     - 4,452
   * - shift, FF
     - 700.917 / 700.917 ps
     - 8.067 / 8.067 ps
     - 4,452

These slacks come from the flow's extraction, so they differ from sign-off's
by a few picoseconds. In shift the timer of the check, like the layout flow's,
passes no clock edge through a clock gate whose test enable is held at 1, so
it times fewer endpoints than sign-off does, and the reference pin is chosen
among the ungated registers. Sign-off times the shift mode in full.

The functional timing models already carried the scan ports' arcs, because
``scan_en`` held at 0 does not remove the scan flip-flops' input checks. The
shift models have the same 3,208 arcs and differ in the clock gates' timing.
Writing the models warns that exceptions ending inside the block are left
out, so the crossing bounds are not in the models. The read-back check read
the LEF (802 signal pins, 132.678 x 185.760 um), all four models, the netlist
(60,204 instances, none without a view) and both parasitics files with the
kit's libraries, at SS and at FF.

What was not run or stays open
------------------------------

- Global routing ended with 11 gcell edges one track over their adjusted
  capacity (r08: 1), all under the reserve, and the tightest spot at 98% of
  what detailed routing can fill. Detailed routing closed with no violation.
- The ECO stage ran and had nothing to change (no setup or hold violation).
- A synthesis run that may drop registers, on the RTL before the tracker
  change, found 10 registers that add nothing. Two of them were the tracker
  bits removed here. The other eight follow from ``LANES`` = 2 with an even
  count of wide beams: ``u_update.u_search.next_beam[0]`` is always 0, and
  lane 1's three valid flip-flops, ``issue[1]`` and ``grid[11]`` to
  ``grid[13]`` each equal another register. They stay.
- The SS and FF parasitics are one extraction, and SRAM figures are estimates
  on typical-only views.
- The sign-off's ``rebuilt`` check is not applicable, because the views are
  not committed. ``runs/views.manifest`` lists the views of this build.
