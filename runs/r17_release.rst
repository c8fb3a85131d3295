r17: release 1.1
================

Release 1.1 takes release 1.0's layout through the area and power recovery
of r11 to r16 on the same outline, pins, ports, modes and constraints. Two
whole runs of ``make signoff`` built it, each in a fresh clone with an empty
build folder, on 4 sign-off jobs and 8 layout threads:

- the record run, on commit a694d14 with ``SIGNOFF_FLAGS=--record``, which
  wrote ``runs/signoff.csv`` (committed in 2cde42e);
- the release run, on commit 8da1367 with ``SIGNOFF_FLAGS=--release``, which
  holds the release bars and compares every figure with the record.

Both built the layout of d1f56f2, with the committed flow settings, and
their views had the checksums of ``runs/views.manifest``, written from a
build of d1f56f2 in a working tree. The two clones therefore repeated that
layout to the byte.

Release run
-----------

The sign-off command held the release bars, with nothing open under its own
checks, and gave SIGNOFF PASS; ``record`` held every figure to
``runs/signoff.csv`` of the record run. ``report.json`` has ``release``
true and no check left out. The checks that were not applicable have
nothing to judge here: no earlier layout is frozen, the kit has no antenna
rules, no view is committed for ``rebuilt``, no hardened block is listed for
``levels``, and no fault list is given. The rows of ``tb/pending`` name no
sign-off check, so the command passed them by. The summary, in the order the
checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    5 of 5 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  rtl          7 of 7 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 472 s
    PASS  electrical   13 of 13 items passed, 473 s
    PASS  slack        36 of 36 items passed, 474 s
    PASS  corners      11 of 11 items passed, 474 s
    PASS  bench        13 of 13 items passed, 557 s
    PASS  macros       11 of 11 items passed, 560 s
    PASS  routing      5 of 5 items passed, 856 s
    PASS  constrained  19 of 19 items passed, 1000 s
    PASS  clocks       16 of 16 items passed, 1000 s
    PASS  exceptions   3 of 3 items passed, 1000 s
    PASS  sdc          21 of 21 items passed, 1001 s
    PASS  power        4 of 4 items passed, 1098 s
    PASS  coverage     3 of 3 items passed, 1110 s
    PASS  gatesim      18 of 18 items passed, 1522 s
    PASS  ir           2 of 2 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 1666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same layout, with the lines of the record
run below, and the views' checksums equal to ``runs/views.manifest``. The
release run took about 45 minutes.

Record run
----------

The sign-off command's summary, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  crossings    5 of 5 items passed, 244 s
    PASS  routing      5 of 5 items passed, 546 s
    PASS  electrical   13 of 13 items passed, 610 s
    PASS  parasitics   3 of 3 items passed, 610 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  macros       11 of 11 items passed, 662 s
    PASS  coverage     3 of 3 items passed, 761 s
    PASS  rtl          7 of 7 items passed, 1025 s
    PASS  bench        13 of 13 items passed, 1034 s
    PASS  power        4 of 4 items passed, 1163 s
    PASS  constrained  19 of 19 items passed, 1324 s
    PASS  clocks       16 of 16 items passed, 1324 s
    PASS  exceptions   3 of 3 items passed, 1324 s
    PASS  sdc          21 of 21 items passed, 1324 s
    PASS  ir           2 of 2 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  gatesim      18 of 18 items passed, 1881 s
    PASS  mutants      2 of 2 items passed, 1956 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS garwolin_bmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout::

    FOURSTATE PASS                       (RTL and final netlist)
    vt: 2100 SLVT of 58237 cells, 3.6% (at most 35%)
    NETLIST CHECK PASS
    SCAN SHIFT PASS                      (all 16 chains, as stitched after the tree)
    ACC LOOP PASS at SS and FF: +92.3 and +444.7 ps setup, +56.9 and +21.2 ps hold
    CLOCK REPORT PASS at SS, and at FF with every SRAM clock at least 45 ps ahead
    HANDOFF SDC PASS: 4 views time alike with the hand-off and the committed SDC
    VIEWS READBACK PASS at SS and at FF
    lef pin check PASS: 804 pins and 1006 shapes equal to release 1.0's
    views manifest check PASS: 15 views equal to the committed manifest

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r17 (release 1.1)
   * - Setup slack, func, SS / TT / FF
     - +51.5 / +210.8 / +278.5 ps
     - +30.0 / +183.0 / +258.1 ps
   * - Setup slack, shift, SS
     - +157.5 ps
     - +104.8 ps
   * - Hold slack, FF / TT / SS
     - +5.8 / +11.2 / +19.9 ps
     - +7.2 / +13.1 / +22.7 ps
   * - Port register skew, clk, SS
     - 13.1 ps
     - 7.8 ps
   * - Mean clock insertion of ``clk``, SS / FF
     - 265.0 / 158.5 ps
     - 266.3 / 160.8 ps
   * - SRAM clock lead over the earliest driving register, FF
     - 52.0 to 55.3 ps
     - 53.7 to 58.0 ps
   * - Power at the workload, TT
     - 23.636 mW
     - 22.349 mW
   * - of it clock network / registers / combinational
     - 2.490 / 5.971 / 5.197 mW
     - 2.679 / 5.349 / 4.344 mW
   * - of it SRAMs, with the allowance / leakage
     - 9.977 / 0.743 mW
     - 9.977 / 0.707 mW
   * - Placed cells, registers
     - 60,199, 10,987
     - 58,237, 10,979
   * - Cells named ``hold*``
     - 4,915
     - 3,077
   * - Cell area, utilization
     - 9,207 um2, 57.3%
     - 9,026 um2, 56.6%
   * - Cells by flavour
     - LVT and 4.2% SLVT
     - 57.1% RVT, 39.3% LVT, 3.6% SLVT
   * - Wire length, router violations
     - 459,757 um, 0
     - 463,432 um, 0
   * - Global-route overflow
     - 11 edges
     - 1 edge
   * - Static IR drop, worst rail
     - 0.29%
     - 0.29% (2.04 mV)
   * - Scan chains on ``clk``, ring chain
     - 727 or 728 flops, 76
     - 708 to 755 flops, 76
   * - Line and branch coverage, mutants caught
     - 97.8%, 95.3%, 30 of 30
     - 97.8%, 95.3%, 100%

Figures that got worse, with their reasons:

- Setup slack in func at SS fell from +51.5 to +30.0 ps, and in shift from
  +157.5 to +104.8 ps. The worst path runs in the precompute unit from a
  ``sum_1`` register, clocked behind ``u_gate_1``, to a ``terms`` register
  clocked behind ``u_gate_2``. The two trees below those gates deliver the
  clock 294.7 and 250.0 ps after the edge at SS, so the path loses 44.7 ps
  to skew, 22.5 ps of it given back as common-path pessimism. The tree
  builder balances the trees below gates against each other only coarsely,
  which is also what leaves the hold cells of the first target below. The
  flow read +25.5 ps before the leakage stage and +24.7 ps after it. The
  target of release 1.1 is +25 ps.
- The mean insertion delay of ``clk`` is 1.3 ps longer at SS. The SRAM gates
  and the port registers have branches of their own, but the core tree
  still waits for the SRAM lead. The top takes the new figures from
  ``doc/integration.rst``.
- The clock network draws 2.679 mW against 2.490 mW, since the port branch
  and its delay buffers run in every cycle. The registers and the
  combinational logic draw 1.475 mW less.
- Wire length grew by 0.8%, with the port branch and the delay cells.

Release 1.1 targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - r10
     - r17
     - Met
   * - Hold cells at most 1,500
     - 4,915 (about 4,959 by release 1.0's count)
     - 3,077
     - no
   * - Placed cells at most 56,000
     - 60,199
     - 58,237
     - no
   * - Power at the workload at most 22.4 mW, TT
     - 23.636 mW
     - 22.349 mW
     - yes
   * - Setup slack in func at SS at least +25 ps
     - +51.5 ps
     - +30.0 ps
     - yes
   * - Outline, pins, ports, modes, constraints and locked limits unchanged
     - -
     - outline and LEF pins equal (``make lef-pin-check``), the ports and
       constraint files unchanged since release 1.0, lock check passes
     - yes
   * - No global-route overflow
     - 11 edges
     - 1 edge
     - no

The three targets missed stand in ``tb/pending`` with their figures. The
attempts behind each:

- Hold cells: gate copies of every gate (r15: 1,336 to 2,082 at global
  route, but about 24.2 mW at the workload), copies of the nine gates open in
  45% of the cycles only (r16: 2,966), and the tree without copies, with
  delay cells and the bus's first and middle stages clocked together (r16:
  2,640 to 3,077). What limits it: hold between the trees below different
  clock gates of one unit, whose non-common path is the gate and three buffer
  levels; copying the gates closes it and costs the power target.
- Placed cells: the hold cells above, the port buffers left out (r16: 250
  cells fewer, 412 more hold cells), and the eight registers of r12. What
  limits it: synthesis keeps each register's polarity, so that sign-off can
  pair every register of the RTL with one of the netlist, and the kit's
  scan flops have only a QN output, which leaves 6,409 inverters behind
  them, besides the 3,077 hold cells.
- Global-route overflow: the channel under the SRAM column (r14: 11 to 1
  edge), and the tree trials of r15 and r16, which left 1 to 7 edges. One
  track over the adjusted capacity stays, under the reserve, and detailed
  routing closes with no violation.

Not run
-------

No silicon, and no timing with a second set of RC rules, since the kit has
one. The power of the SRAMs rests on their typical-only views and the
allowance of the specification.
